clean-5: make signoff from a clean clone of c3b2514, started
============================================================

clean-5 is ``make signoff`` in a fresh clone of commit c3b2514 with an empty
build folder, started at 22:39 UTC on 2026-12-21. The clone and its build
folder are kept, so that the run can continue on the same commit, where the
content stamps rerun only the stages that had not finished.

Where it stood when this was written (23:09 UTC): the bank's flow had passed
synthesis, floorplan, placement, clock tree and global route, and its
detailed route was in its first pass. The bank's clock tree stage inserted
6,153 hold buffers, and its global route stage read setup +64.2 ps and hold
+10.2 ps on the estimate, with 19 more hold buffers.

No sign-off verdict, figure or stage time of this run is final yet. The
stage table of ``build/signoff_steps/times.txt`` and the results go here
once the run ends.
