Planted faults of the 156.25 MHz grade
======================================

The grade's configuration plants 28 faults outside a release run: revision
3.0's checks carried over to the grade's folders and periods, the constraints
held at 140 MHz, the bench's recovered clocks left at 140 MHz, a wrong wander
candidate against the unit proofs, and a clock monitor mutant against its unit
bench. Six more are planted only at a release. Each run below is ``signoff run
signoff/ocotillo_xcvr_156.toml --only faults`` on the working build's layout 3.

In run g156-signoff-1 seven faults did not catch (see that record). After
their mending, the first faults-only run caught 24 of 28:

::

   fail gate_sim_reset_judged_at_once: the command exited with 2 and did not print 'during rst_core_n'
   fail gate_sim_data_path_late: the command exited with 0 and did not print 'BENCH FAIL link not up'
   fail reset_sweep_gate_window: the command exited with 0 and did not print 'u_core_mux.u_gate_full.u_icg (clock gate)'
   fail gate_sim_ready_path_late: the command exited with 0 and did not print 'one-word frames with no acknowledgement'

The grade's gate-level and sweep targets passed their own folder names to the
check ahead of the fault's command line, so the planted delay files in the
fault's folder were never read, and the check ran clean on the grade's own
folder. The zero-reach fault edited the release's reach patch, after which the
grade's reach patch no longer applied. The grade's targets now take the folder
names from the command line, with 4.0 as the default, and the zero-reach fault
is planted into ``g156/tb_delays.patch``.

The second faults-only run caught 27 of 28. The zero-reach fault was caught
too, but run 8 of the bench, which the grade uses because run 6 meets the SRAM
check of run g156-signoff-1, asserts rst_rx_n before rst_core_n::

   CHECK FAIL gate_sim: BENCH FAIL fe_decisions or fe_errors is not 0 during rst_rx_n (at 25433.143 ns)

so the fault's expected line did not match. It now expects ``during
rst_rx_n``. Planted by hand in a worktree of commit 254e3c7, the fault's
command printed that line; sign-off's fault check itself was not run again.

The constraints held at 140 MHz are caught by sign-off's sdc check, and the
bench clocks left at 140 MHz by its bench check (``clock/cdr_full`` applied at
7.144 ns).

Not run: the six faults that only a release run plants (views, abstract,
clock tree leaf, clock phase), since the grade's release run was not made.
