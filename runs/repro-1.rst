Release 2.1's routed layout built twice from one commit
=======================================================

Run signoff-11 found that release 2.1's routed DEF from a clean clone of
commit e407f96 differs from the working build's in the wiring of some nets.
To see whether the release rebuilds exactly, two clean clones of commit
934dfec were made, each with an empty build folder, and release 2.1's chain
was built in each, one after the other:

.. code-block:: text

   make build/eco2/route/6_final.gds build/compact/route/6_final.gds

The chain is release 1.1's synthesis, release 2.0's placement and routing and
the metal-only stage of release 2.1, each layout step with 8 threads as the
make include pins them. Build a took 316 s and build b 266 s. Both exited 0.

Both builds are equal to each other and to signoff-11's clone in every DEF and
netlist of the chain. The working build is equal up to release 2.0's routed
layout and differs from the first file of release 2.1's stage on. Every GDS
differs from every other in its bytes, but is equal once the time stamps of its
library and cell records are set to zero.

.. list-table::
   :header-rows: 1

   * - File
     - a against b
     - a against signoff-11
     - a against working build
   * - release 1.1 synthesis, 1_synth.v
     - equal
     - equal
     - equal
   * - release 2.0, 3_3_detail_place.def to 5_3_eco.def
     - equal
     - equal
     - equal
   * - release 2.0, 6_final.def and 6_final.v
     - equal
     - equal
     - equal
   * - release 2.0, 6_final.gds
     - time stamps only
     - time stamps only
     - time stamps only
   * - release 2.1, 6_0_patched.def
     - equal
     - equal
     - 2 nets (clknet_leaf_35__00295_, clknet_leaf_37__00295_)
   * - release 2.1, nets_released.txt
     - equal
     - equal
     - net8023 and net939 added
   * - release 2.1, 6_1_touched.def and 6_final.def
     - equal
     - equal
     - 24 nets
   * - release 2.1, 6_final.v
     - equal
     - equal
     - CLK of one flop
   * - release 2.1, 6_final.gds
     - time stamps only
     - time stamps only
     - layout differs

Cause
-----

The working build's release 2.1 is try 5 of run eco2-1, not the committed
stage. Its stage was last run on 23 December at 22:40, with the scripts of
commit 2a3e3b7. Commit 3520b80 then made the stage pass over clock leaves and
resets with wires on Metal5, and no make target of release 2.1 has been run in
the working build since. Three facts show this:

- The stamp ``build/eco2/route.sum`` in the working build equals the stamp
  that commit 2a3e3b7's files give (15191d35...), and differs from that of
  3520b80 and every later commit (82a54f81... on the same release 2.0 stamp).
- The stage alone, run again on build a's release 2.0 with eco2.tcl and
  route.tcl of commit 2a3e3b7 and the rest of 934dfec, gave the working
  build's 6_0_patched.def, 6_1_touched.def, 6_final.def and 6_final.v byte for
  byte. The constraints and every other input of the stage are equal in the
  two commits.
- The stage's log differs in one line, the clock leaf of IRQ_ENABLE bit 5's
  flop:

.. code-block:: text

   working build  eco2: irq_enable_5     CLK     on clknet_leaf_35__00295_, 27.2 um from its driver
   build a        eco2: irq_enable_5     CLK     on clknet_leaf_37__00295_, 61.2 um from its driver

The 24 nets that differ are that flop's two clock leaves, net8023 and net939,
which only the old stage released for a second round, and 20 nets that the
router's session lays in both, whose wiring moved with them. The masks follow
from this. In build a only Metal1 to Metal4 and Via1
to Via3 differ from release 2.0, as in signoff-11's clone, while the working
build also changes Metal5 (129.49 um2) and Via4 (0.65 um2). Its corner timing
differs by a few ps:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Working build, setup and hold (ns)
     - Builds a and b, signoff-11 (ns)
   * - func_full slow
     - 0.192, 0.377
     - 0.201, 0.377
   * - func_full typ
     - 2.251, 0.224
     - 2.251, 0.221
   * - func_half typ
     - 4.171, 0.224
     - 4.171, 0.221
   * - scan_shift typ
     - 20.548, 0.199
     - 20.547, 0.198

No other cause was found. The stage rebuilt alone at 4 threads gave build a's
files byte for byte. Under strace the stage read nothing outside the clone but
the PDK, the flow platform's cell views and sign-off's SDC helper, and it read
no file left from an earlier build, because its recipe empties the route
folder first.

The GDS files differ because the streaming script writes the time of writing
into the library record and every cell record (864 bytes of each file). Every
level streams its GDS with that script, so no GDS has yet repeated byte for
byte. Release 3.0 was compared by its DEF and netlist in run signoff-11.

Fix
---

No change is needed for the DEF: the committed stage repeats exactly. The
working build's release 2.1 is rebuilt by ``make eco2-route`` or ``make
signoff``, since its stamp no longer matches.

``flow/stream.py`` is given zero time stamps, so that one DEF always streams to
the same bytes:

.. code-block:: python

   save_options = pya.SaveLayoutOptions()
   save_options.gds2_write_timestamps = False
   layout.write(out, save_options)

With it, releases 2.0 and 2.1 of builds a and b streamed to equal files, each
equal to the old streams with their time stamps set to zero, so the layout
data is unchanged. Make streams each level's GDS once more after the change.

Not run
-------

The fixed stream was not run on releases 1.0, 1.1 and 3.0, whose GDS come
from the same script. Sign-off, the corner timing stage and the pictures were
not run on builds a and b. Run trace-1 and any earlier sign-off of release 2.1
in the working build used try 5's netlist, whose clock leaf of IRQ_ENABLE bit
5 differs from the release's. They were not repeated on the release's layout.
