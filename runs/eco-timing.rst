ECO timing
==========

Release 1.0's timing fix timed its routed result in the same session, with the global route's estimates on every
net that it had routed again. Its table showed +10.6 ps while sign-off read +3.2 ps on the frozen design, because
its one pin swap, on NOR2x2 _081858_, cost the worst path 11.6 ps (runs/clean-run.rst). The leakage recovery
judged its slack floor on its own loading, with scan_en free.

Both stages now end with a fresh timing step (eco/fresh_timing.tcl, after the stage's final report). It loads the
stage's 6_final.odb with the SPEF of that report in four new sessions, one mode and corner each, from the committed
func and shift constraints with sign-off's case analysis, and prints one table. The step fails the stage when setup
at the slow corner in func falls under 0 ps or hold at the fast corner in either mode under the 6 ps that the block
keeps for the top, and the stage then writes no done mark, so that make takes it as not done. Each stage's make
target is such a mark (in build/icd_engine/done), written last: the flow writes a stage's 6_final.odb before its
report and GDS, and run G's leakage stage, stopped inside its report when the session ended, had left a 6_final.odb
that make took as done. The timing fix leaves pin swaps out of repair_timing and aims at 20 ps of setup. The
leakage recovery loads its input as the fresh step does.

Release 1.0's base database
---------------------------

The fresh step on the base database of the release 1.0 flow, rebuilt on this machine (4 threads, 5 minutes):

::

  mode   corner   setup ps    hold ps
  func   slow         0.35      28.59
  func   fast       221.97       8.93
  shift  slow      4558.42      28.59
  shift  fast      4806.26       8.93

Setup equals sign-off's +0.35 ps on that database, on the same path (u_band_store.read_data[71] into bank 1's
write data). With a floor of 10 ps the step exited non-zero on this database, and it fails at once when the
database is missing. The leakage recovery's own loading of the same database read +0.4 ps and +8.9 ps, within
0.3 ps of the table.

A timing fix at the old 10 ps margin, without pin swaps, made four Vt swaps and cloned _081858_ (in-session
+10.6 ps). Its incremental route stopped on DRT-1231 (a pin without access point on u_coef_port.beat[16]/SE) and
fell back to routing every signal net again from the guides. That run was stopped before its detailed route
ended, so that it would not meet the clean run's detailed route in memory, and its fresh table was not made.
