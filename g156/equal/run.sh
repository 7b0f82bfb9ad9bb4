#!/bin/sh
# usage: run.sh REFERENCE GRADE OUT [NETLIST [MENDED]], with REFERENCE and GRADE the source copies of revision 3.0
# and of the grade without its mends, NETLIST the grade's synthesized netlist, and MENDED the grade's sources
[ -d "$1/rtl" ] || { echo "CHECK FAIL grade_equal: no revision 3.0 sources in $1"; exit 1; }
[ -d "$2/rtl" ] || { echo "CHECK FAIL grade_equal: no grade sources in $2"; exit 1; }
reference=$(cd "$1" && pwd)
grade=$(cd "$2" && pwd)
out=$3
netlist=${4:-}
mended=${5:-}
here=$(cd "$(dirname "$0")" && pwd)
status=0
fail() {
  echo "CHECK FAIL grade_equal: $*"
  status=1
}
mkdir -p "$out"

# every other unit is revision 3.0's, the ID and the coefficient wiring at the top aside
for file in "$reference"/rtl/*.v; do
  name=$(basename "$file")
  [ -f "$grade/rtl/$name" ] || { fail "$name is missing from the grade"; continue; }
  cmp -s "$file" "$grade/rtl/$name" && continue
  case $name in
    rx_slicer.v | tx_frame_engine.v | rx_ffe.v | rx_lms.v) ;;
    cfg_cdc.v)
      changed=$(diff "$file" "$grade/rtl/$name" | grep '^[<>]' | grep -v -e 'rx_wander_unit' -e '^> *//' | wc -l)
      [ "$changed" -eq 0 ] || fail "cfg_cdc.v changes more than the wander unit" ;;
    ahb_regs.v)
      changed=$(diff "$file" "$grade/rtl/$name" | grep '^[<>]' | grep -v "ID_VALUE = 32'h0C07_0[34]00;" | wc -l)
      [ "$changed" -eq 0 ] || fail "ahb_regs.v changes more than the ID" ;;
    ocotillo_xcvr.v)
      changed=$(diff "$file" "$grade/rtl/$name" | grep '^[<>]' \
        | grep -v -e 'coefficients' -e 'rx_wander_unit' -e '\.wander_step(rx_wander_shift)' | wc -l)
      [ "$changed" -eq 0 ] || fail "ocotillo_xcvr.v changes more than the coefficient and wander unit wiring" ;;
    *) fail "$name changed with no proof" ;;
  esac
done
for file in "$grade"/rtl/*.v; do
  [ -f "$reference/rtl/$(basename "$file")" ] || fail "$(basename "$file") is new in the grade"
done

# proofs, each in a folder of its own
prove() {
  name=$1
  shift
  mkdir -p "$out/$name"
  if (cd "$out/$name" && timeout 900 yosys -q -l proof.log -c "$@" > /dev/null 2>&1); then
    echo "proved $name"
  else
    fail "$name not proved, see $out/$name/proof.log"
  fi
}
prove wander_loop "$here/slicer.tcl" -- "$reference" "$grade"
python3 "$here/unit_property.py" "$grade/rtl/cfg_cdc.v" "$out/unit_property.v" > /dev/null \
  || fail "no wander unit property from $grade/rtl/cfg_cdc.v"
prove wander_unit "$here/wander_unit.tcl" -- "$grade" "$(cd "$out" && pwd)/unit_property.v"
prove acknowledgement "$here/unit.tcl" -- "$reference" "$grade" tx_frame_engine sent_high_next
prove equalizer "$here/ffe.tcl" -- "$reference" "$grade"
prove coefficient_copies "$here/copies.tcl" -- "$grade" "$here"
# the mends change the configuration crossing, the receive frame engine and the top alone, and keep the wander
# unit
if [ -n "$mended" ]; then
  if [ -d "$mended/rtl" ]; then
    mended=$(cd "$mended" && pwd)
    for file in "$grade"/rtl/*.v; do
      name=$(basename "$file")
      [ -f "$mended/rtl/$name" ] || { fail "$name is missing from the mended grade"; continue; }
      cmp -s "$file" "$mended/rtl/$name" && continue
      case $name in
        cfg_cdc.v | rx_frame_engine.v | ocotillo_xcvr.v) echo "mended: $name" ;;
        *) fail "$name is changed by the mends" ;;
      esac
    done
    for file in "$mended"/rtl/*.v; do
      [ -f "$grade/rtl/$(basename "$file")" ] || fail "$(basename "$file") is new in the mended grade"
    done
    python3 "$here/unit_property.py" "$mended/rtl/cfg_cdc.v" "$out/mended_unit_property.v" > /dev/null \
      || fail "no wander unit property from $mended/rtl/cfg_cdc.v"
    prove mended_wander_unit "$here/wander_unit.tcl" -- "$mended" "$(cd "$out" && pwd)/mended_unit_property.v"
  else
    fail "no mended sources in $mended"
  fi
fi

# synthesis keeps the copies: two of eight bits for each of six taps
if [ -n "$netlist" ]; then
  if [ -f "$netlist" ]; then
    copies=$(grep -o 'u_rx_lms\.tap_update\[[0-9]\]\.used\.copy_\(low\|high\)\[[0-9]\]\$_DFF[A-Z0-9_]*' "$netlist" | sort -u | wc -l)
    echo "coefficient copy registers in the netlist: $copies"
    [ "$copies" -eq 96 ] || fail "$copies coefficient copy registers in $netlist, not 96"
  else
    fail "no netlist $netlist"
  fi
fi

[ $status = 0 ] && echo "CHECK PASS grade_equal"
exit $status
