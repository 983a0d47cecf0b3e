Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - bank-synth-1
     - apc_bank
     - synthesis, depth 4
     - 
     - 
     - 
     - 
     - 
     - 14,043 cells
     - bank_place_1
   * - bank-place-1
     - apc_bank
     - detailed placement
     - +88.0 ps
     - 0
     - -0.2 ps (ideal clocks)
     - not routed
     - not routed
     - 16,659 cells, 8,295 um\ :sup:`2` core, 54.5%
     - bank_place_1
   * - bank-synth-2
     - apc_bank
     - synthesis, depth 6
     - 
     - 
     - 
     - 
     - 
     - 15,678 cells
     - bank_place_1
   * - top-place-1
     - apc_top
     - detailed placement
     - +124.1 ps
     - 0
     - -7.0 ps (ideal clocks)
     - not routed
     - not routed
     - 25,876 cells, 225.1 x 360.7 um die, 52.6%
     - top_place_1
   * - bank-route-1
     - apc_bank
     - routed, GDS, whole sign-off run
     - +62.3 ps
     - 0
     - +1.4 ps
     - 0
     - 0 router violations, DRC clean beyond stock markers
     - 21,902 placed cells with fill and taps, 60.8%
     - apc_bank_first_pass
   * - top-route-1
     - apc_top
     - global route (provisional bank views)
     - +6.6 ps
     - 0
     - +6.8 ps
     - 0
     - detailed route stopped in its first pass
     - 
     - top_first_pass
   * - top-route-2
     - apc_top
     - global route (bank-route-1 views)
     - -1.8 ps
     - -2.5 ps
     - -0.4 ps
     - 0
     - not detail-routed
     - 
     - top_first_pass
   * - bank-route-2
     - apc_bank
     - routed, GDS, views, whole sign-off run (OPEN, only record)
     - +59.6 ps
     - 0
     - +5.1 ps
     - 0
     - 0 router violations, DRC 0 beyond stock markers, LVS pass
     - 61.9%, power 42.7 mW, IR 0.62%
     - apc_bank_first_pass
   * - bank-route-3
     - apc_bank
     - routed, GDS, views, whole sign-off run (PASS)
     - +63.1 ps
     - 0
     - +6.5 ps
     - 0
     - 0 router violations, DRC 0 beyond stock markers, LVS pass
     - 62.1%, power 42.7 mW, IR 0.62%, spares 2.35%
     - bank_route_3
   * - top-route-3
     - apc_top
     - global route with the new clock tree stage (bank-route-2 views), detailed route stopped
     - +7.4 ps
     - 0
     - +1.8 ps
     - 0
     - 
     - 
     - top_second_pass
   * - top-route-4
     - apc_top
     - routed, eco and grid stages, GDS, whole sign-off runs
     - +48.5 ps
     - 0
     - +2.8 ps
     - 0
     - 0 router violations, DRC and LVS pass (first sign-off run)
     - 53.7%, power 212.8 mW, IR VDD 1.52%, VSS 2.04%
     - top_second_pass, checks_final
   * - top-trial-5
     - apc_top
     - grid to global route on the floorplan of top-route-4 (ca8807f, global route e4b7a21)
     - +13.5 ps
     - 0
     - +15.0 ps
     - 0
     - 
     - 54%, IR estimate VDD 1.24%, VSS 1.42%
     - top_trial_5
   * - eco-trial-bank
     - apc_bank
     - change 1 on bank-route-3: 2 spare gates, equivalence before routing; detailed route stopped (DRT-1231)
     - 
     - 
     - 
     - 
     - 
     - 
     - eco_trial_apc_bank
   * - eco-trial-top
     - apc_top
     - change 2 on top-route-4: 36 gates and one flop (over 30), routed, equiv and frozen pass
     - +46.9 ps
     - 0
     - 
     - 
     - 0 router violations on 88 nets
     - 
     - eco_trial_apc_top
   * - base-change-halt
     - apc_top
     - changed base through detailed placement, change 2 counted on it: 30 gates and one flop
     - +37.2 ps
     - 0
     - 
     - 
     - 
     - 53%, spares 2.60%
     - base_change_halt
   * - clean-3
     - both
     - make signoff from a clean clone of 963a729: bank SIGNOFF PASS; top cut off in detailed route
     - +18.3 ps (top, global route)
     - 0
     - +15.0 ps (top, global route)
     - 0
     - not reached
     - 
     - clean_3
   * - clean-4
     - both
     - make signoff from a clean clone of 8502630: bank SIGNOFF PASS; top routed, post-route repair crashed
     - -11.5 ps (top, extracted)
     - 
     - -4.7 ps (top, extracted)
     - 0
     - 0 router violations before repair
     - 
     - clean_4
   * - trial-top-6
     - apc_top
     - top of 8786123 with clean-4's bank: routed, repaired with the incremental route, finished, sign-off FAIL on electrical (one slew, since fixed) and levels; change 2 routed and timed
     - +55.6 ps (extracted)
     - 0
     - -19.5 ps before the repair, +6.2 ps after (extracted)
     - 0
     - 0 router violations; reroute 0 after 2 attempts
     - 43,045 um\ :sup:`2`, 54%
     - trial_top_6
   * - clean-5
     - both
     - make signoff from a clean clone of c3b2514: stopped in the bank's detailed route, superseded by clean-6
     - +64.2 ps (bank, global route estimate)
     - 
     - +10.2 ps (bank, global route estimate)
     - 
     - 
     - 
     - clean_5
   * - clean-6
     - both
     - make signoff from a clean clone of 3761042: bank flow passed, bank sign-off FAIL on electrical (two slews of 325.0 and 329.7 ps against 320); stopped
     - +78.1 ps (bank, extracted)
     - 0
     - +8.6 ps (bank, extracted)
     - 0
     - 0 router violations (bank)
     - 5,205 um\ :sup:`2`, 63% (bank)
     - clean_6
   * - clean-7
     - both
     - make signoff from a clean clone of f3fbfc9: stopped in the bank's detailed route (the repair's reroute would leave corner spacing markers)
     - 
     - 
     - 
     - 
     - 
     - 
     - clean_7
   * - clean-8
     - both
     - make signoff from a clean clone of a33e0d0: stopped in the bank's detailed route (the ECO routes would leave corner spacing markers)
     - 
     - 
     - 
     - 
     - 
     - 
     - clean_8
   * - clean-9
     - both
     - make signoff from a clean clone of 08aadbd: bank SIGNOFF PASS and revision B's bank SIGNOFF PASS (28 passed each); ended with the session on a machine that was then replaced, the top in detailed route
     - +81.9 ps (bank, sign-off)
     - 0
     - +8.6 ps (bank, sign-off, FF)
     - 0
     - 0 router violations (bank)
     - 8,700.4 um\ :sup:`2` die (bank)
     - clean_9
   * - clean-10
     - both
     - make signoff from a clean clone of bc32270 (flow of 08aadbd): SIGNOFF PASS for the base and revision B at both levels, 26 of 26 steps passed, 128 minutes
     - +18.0 ps (top), +81.9 ps (bank)
     - 0
     - +6.0 ps (top, FF), +8.6 ps (bank, FF)
     - 0
     - 0 router violations
     - 81,032.1 um\ :sup:`2` die (top)
     - clean_10
   * - rel10-rebuild
     - both
     - release 1.0's flow (880bd8f) to GDS at both levels, with the sign-off power check only: hold census and power split
     - +35.7 ps (top, extracted, before the post-route repair)
     - 
     - +0.2 ps (top, extracted, before the post-route repair)
     - 0
     - 
     - 6,172 and 8,447 hold cells (bank, top)
     - hold_baseline
   * - bank-cts-trials
     - apc_bank
     - clock tree stage of the bank, six trials on rel10-rebuild's placed bank
     - +82.2 ps (tb5, estimate)
     - 
     - +12.5 ps (tb5, estimate)
     - 
     - 
     - 1,071 hold cells (tb5) against 6,153
     - bank_cts_trials
   * - tt, tt2
     - apc_top
     - clock tree and global route stages of the top on t11's placed top: tt as in clean-12, tt2 with shift paths within one clock net repaired apart to 6 ps
     - -37.6 ps (estimate, before repair)
     - 
     - +13.5 ps (tt2, estimate)
     - 0
     - 
     - 4,776 (tt) and 2,212 (tt2) hold cells after global route
     - shift_spread
   * - shift-spread
     - apc_top
     - hold of shift paths within one clock net on clean-12's global route estimate and extraction
     - 
     - 
     - +16.1 ps (extracted, least)
     - 
     - 
     - 4,789 paths
     - shift_spread
   * - clean-12
     - both
     - make signoff from a clean clone of b61bb5d (release 1.1's first flow): bank SIGNOFF PASS for base and revision B with the release bars; the top's scan shift, flat timing and reset checks failed on faults of the scan order; stopped before the top's revision B
     - +76.5 ps (bank, sign-off)
     - 0
     - +9.9 ps (bank, sign-off, FF); flat +7.5 ps (SS), +9.9 ps (FF)
     - 0
     - 0 router violations
     - 1,193 and 4,813 hold cells (bank, top)
     - clean_12
   * - clean-13
     - both
     - make signoff from a clean clone of 98c6bf4, stopped in the top's detailed route and continued by make signoff in the next session on the same clone and build folder: SIGNOFF PASS in the record and release runs of the base and revision B at both levels; make signoff failed on flat timing (-14.0 ps from scan_in[5] through a bank scan input without a port buffer)
     - +75.9 ps (bank), +18.6 ps (top), sign-off
     - 0
     - +10.2 ps (bank), +6.4 ps (top), sign-off, FF
     - 0
     - 0 router violations
     - 1,186 and 2,137 hold cells (bank, top), 6,881 at all levels; 212.415 mW at all levels
     - clean_13
   * - clean-15
     - both
     - make signoff from a clean clone of fd0f6b0 (bank scan inputs with a port buffer and a 60 ps slew limit in the bank's view): flat timing passed; bank SIGNOFF PASS for base and revision B with the release bars; the top's sign-off failed clock pin slew (60.827 ps at TT against 60, 2 of 5,380 pins on one leaf net)
     - +81.6 ps (bank), +20.5 ps (top), sign-off; flat +11.5 ps
     - 0
     - +10.5 ps (bank), +6.2 ps (top), sign-off, FF
     - 0
     - 0 router violations
     - 1,186 and 2,087 hold cells (bank, top), 6,831 at all levels; 212.493 mW at all levels
     - clean_15
   * - clean-16
     - both
     - make signoff from a clean clone of 545f239 (a leaf of their own for far register clock pins at the top; held nets of route check markers routed again): SIGNOFF PASS in the record and release runs of the base and revision B at both levels, 31 of 31 steps; release 1.1
     - +81.6 ps (bank), +19.0 ps (top), sign-off; flat +11.9 ps
     - 0
     - +10.5 ps (bank), +6.8 ps (top), sign-off, FF
     - 0
     - 0 router violations
     - 1,186 and 2,110 hold cells (bank, top), 6,854 at all levels; 212.505 mW at all levels; top clock slew 44.5 ps
     - clean_16
   * - trial-900-1
     - both
     - the flow at 1111 ps (54030f0) in the working build folder: the bank to its final database and views, the top to global route on them; sign-off of the bank without --record at both grades: 28 checks passed, record not compared
     - +91.0 ps (bank, extracted, 900 MHz), +4.0 ps (top, global route estimate)
     - 0
     - +10.4 ps (bank), +11.7 ps (top, estimate), FF
     - 0
     - 0 router violations (bank)
     - bank SLVT 1.6%; bank 44.179 mW at 900 MHz
     - grade900_trials
   * - trial-900-2
     - top
     - trial-900-1's top from its clock tree stage with 40 ps more setup on paths into the banks (d4d3413), to global route
     - +10.3 ps (estimate), bank paths +10.6 ps over the 40 ps
     - 0
     - +13.1 ps (estimate), FF
     - 0
     - no overflow
     - not measured
     - grade900_trials
   * - clean-17
     - both
     - make signoff from a clean clone of 767a368, the first at both grades: the bank's base signs off at 850 and 900 MHz and revision B at 850 MHz; the top fails electrical (scan_out[0] without a port buffer) at both grades and setup at 900 MHz (-1.2 ps, scan_in[5] into bank 0); flat timing at 900 MHz -29.1 ps; revision B's top not run (reroute killed for memory); 19 of 42 steps passed
     - bank +156.0 / +91.0 ps, top +63.8 / -1.2 ps (850 / 900 MHz, sign-off); flat +35.9 / -29.1 ps
     - -1.2 ps (top at 900 MHz)
     - +10.4 ps (bank), +5.2 ps (top), sign-off, FF
     - 0
     - 0 router violations
     - 1,127 and 2,471 hold cells (bank, top), 6,979 at all levels; 220.028 mW at all levels at 900 MHz; top SLVT 9.0%
     - clean_17
   * - clean-18
     - both
     - make signoff from a clean clone of 1712794: every configuration signs off (record and release) but apc_top_900, base and b, which miss setup by 11.5 and 11.4 ps on one venue input (ev_data[494] into port 7's skid register); flat timing at 900 MHz -15.8 ps on the same path; 35 of 42 steps passed in 229.6 minutes
     - bank +156.0 / +91.0 ps, top +53.5 / -11.5 ps (850 / 900 MHz, sign-off); flat +49.2 / -15.8 ps
     - -11.5 ps (top at 900 MHz)
     - +10.4 ps (bank), +5.9 ps (top), sign-off, FF
     - 0
     - 0 router violations
     - 1,127 and 2,425 hold cells (bank, top), 6,933 at all levels; 212.634 mW (850 MHz) and 220.021 mW (900 MHz) at all levels; SLVT 1.6% and 9.0%
     - clean_18
   * - t-ref
     - top
     - clean-18's routed top from its post-route repair with 6f66f4a (extracted wires read before the constraints, top repair floor 10 ps), incremental route and final stage
     - flat +94.8 / +29.8 ps (850 / 900 MHz); sign-off at 900 MHz +36.8 ps, every check but levels (the copied bank run names another folder's GDS)
     - 0
     - +6.7 ps (sign-off and flat), FF
     - 0
     - 65 nets routed again
     - 22 hold cells added by the repair
     - clean_18
   * - clean-19
     - both
     - make signoff from a clean clone of cd8cbb6 (with 6f66f4a), started 02:23 and cut when the session ended: by 03:44 the bank flow (28.0 min), the bank's record runs and release runs at both grades had passed, and the top was in detailed routing
     - bank +156.0 / +91.0 ps (850 / 900 MHz, sign-off), as in clean-18
     - 0 (bank)
     - +10.4 ps (bank), FF
     - 0
     - not reached at the top
     - bank repair: 15 swaps and 1 cell on the extracted wires
     - clean_18
   * - clean-20
     - both
     - make signoff from a clean clone of 9bb043b (with 6f66f4a): 38 of 42 steps passed in 227.4 minutes; every configuration signs off (record and release) but revision B's top, whose two record runs the kernel killed for memory beside the base's top release runs and revision B's hand-off; those runs then made by hand in the same tree: apc_top-b +77.3 ps and apc_top_900-b +12.3 ps, SIGNOFF PASS in record and release
     - bank +156.0 / +91.0 ps, top +77.4 / +12.4 ps (850 / 900 MHz, sign-off); flat +69.4 / +4.4 ps
     - 0
     - +10.4 ps (bank), +6.6 ps (top and flat), sign-off, FF
     - 0
     - 0 router violations
     - 1,127 and 2,433 hold cells (bank, top), 6,941 at all levels; 212.637 mW (850 MHz) and 220.024 mW (900 MHz) at all levels; SLVT 1.6% and 9.0%
     - clean_20
   * - clean-21
     - both
     - make signoff from a clean clone of 1dfd023 (two top sign-off runs at most, beccdcf): 25 steps passed, none failed, stopped after 5 h 29 min in the top's ECO on a machine about twice as slow as clean-20's; revision B's top sign-off, the top release runs, revision B's hand-off and the hold report not reached
     - bank +156.0 / +91.0 ps, top +77.4 / +12.4 ps (850 / 900 MHz, sign-off record runs); flat +69.4 / +4.4 ps, as in clean-20
     - 0
     - +10.4 ps (bank), +6.6 ps (top and flat), sign-off, FF
     - 0
     - 0 router violations
     - 212.637 mW (850 MHz) and 220.024 mW (900 MHz) at all levels; 43.5 GB of memory at the peak
     - clean_21
