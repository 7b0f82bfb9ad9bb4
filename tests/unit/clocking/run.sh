#!/bin/sh
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${OUT:-$root/build/clocking/unit}
rtl=$root/rtl
cells=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$out"

build() {
  name=$1
  shift
  rm -rf "$out/$name"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --top-module "${name}_tb" -Mdir "$out/$name" "$here/${name}_tb.v" "$@" \
    >"$out/$name.build.log" 2>&1 || {
    echo "FAIL $name (build, see $out/$name.build.log)"
    exit 1
  }
}

run() {
  name=$1
  log=$2
  shift 2
  "$out/$name/V${name}_tb" "$@" >"$out/$log.log" 2>&1 || {
    tail -n 20 "$out/$log.log"
    echo "FAIL $log"
    exit 1
  }
  grep "^PASS" "$out/$log.log" || {
    echo "FAIL $log (no pass line)"
    exit 1
  }
}

tests=${*:-sync_2ff xcvr_clocking cfg_cdc}
for name in $tests; do
  case $name in
    sync_2ff)
      build sync_2ff "$rtl/sync_2ff.v"
      run sync_2ff sync_2ff
      ;;
    xcvr_clocking)
      build xcvr_clocking "$rtl/xcvr_clocking.v" "$rtl/clk_mux.v" "$rtl/clk_gate.v" \
        "$rtl/clk_test_mux.v" "$rtl/sync_reset.v" "$rtl/sync_2ff.v" \
        "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"
      # cdr_half leads a cdr_full rise by 0.3 ns in the first run
      run xcvr_clocking xcvr_clocking_lead_0p3 +half_lead=0.3
      run xcvr_clocking xcvr_clocking_lead_0p0 +half_lead=0.0
      run xcvr_clocking xcvr_clocking_lead_1p9 +half_lead=1.9 +pll_skew=0.3
      run xcvr_clocking xcvr_clocking_lead_3p6 +half_lead=3.6 +pll_skew=3.4
      run xcvr_clocking xcvr_clocking_lead_6p9 +half_lead=6.9
      run xcvr_clocking xcvr_clocking_drift +half_lead=0.3 +cdr_half_period=14.391
      ;;
    cfg_cdc)
      build cfg_cdc "$rtl/cfg_cdc.v" "$rtl/ahb_regs.v" "$rtl/xcvr_clocking.v" "$rtl/clk_mux.v" \
        "$rtl/clk_gate.v" "$rtl/clk_test_mux.v" "$rtl/sync_reset.v" "$rtl/sync_2ff.v" \
        "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"
      run cfg_cdc cfg_cdc_full
      run cfg_cdc cfg_cdc_half +half
      ;;
    *)
      echo "FAIL unknown test $name"
      exit 1
      ;;
  esac
done
