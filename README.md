# Aldan-APC

Aldan-APC is the cross-venue aggregate position checker of a broker risk
gateway. Eight exchange venues send parsed order events (new order, cancel,
fill). Each event is mapped to its underlying, scaled, and checked by one of
four banks against the account's long and short limits, and an accepted
event is booked in the same step. The top level, `apc_top`, holds the eight
venue ports, the request and response crossbars, the AXI4-Lite configuration
slave and four instances of the hardened partition `apc_bank`. The target is
ASAP7 at 850 MHz and, from release 1.2, a 900 MHz speed grade signed off on
the same layout: the flow closes at 1111 ps, and the sign-off configurations
`apc_bank` and `apc_top` (850 MHz) and `apc_bank_900` and `apc_top_900`
(900 MHz) judge the same databases.

![Routed apc_top](runs/apc_top_routed.png)

Release 1.0 is commit bc32270, signed off by the clean run clean-10
(`runs/clean_10.rst`): one `make signoff` from a fresh clone with an empty
build folder gave SIGNOFF PASS for the base and for revision B (the B
stepping's metal-only change) at both levels, `apc_bank` and `apc_top`, and
every own check on the four databases passed.

Release 1.1 is commit 545f239, signed off by the clean run clean-16
(`runs/clean_16.rst`): one `make signoff` from a fresh clone with an empty
build folder gave SIGNOFF PASS in the record and release runs of the base
and revision B at both levels, and every own check passed (31 of 31
steps). It recovers the hold cells that release 1.0 spent on scan shift and
port paths, and balances the top's clock on the extracted wires
(`runs/hold_baseline.rst`, `runs/bank_cts_trials.rst`, and the
specification's sections on the clock tree and the repair margins): 6,854
hold cells at all levels against 33,135, and 212.505 mW against 213.068.
The runs that led to it are recorded in `runs/clean_13.rst` (the resume of
`make signoff` across sessions; flat timing failed on a bank scan input)
and `runs/clean_15.rst` (the top's clock pin slew and revision B's router
markers failed), with the fixes named there and in clean-16's record.

Release 1.1 is rebuilt from its commit the same way: a fresh clone, `git
checkout 545f239`, an empty `build/` and `make signoff` (about three hours;
its flow closes at 1176 ps and signs off the 850 MHz configurations only).

### Release 1.2, the 900 MHz grade

Release 1.2 is not yet signed off by one `make signoff`. The run clean-20,
`make signoff` in a fresh clone of commit 9bb043b with an empty build folder
(`runs/clean_20.rst`), gave SIGNOFF PASS in the record and release runs of
every configuration, both grades and both levels, but revision B's top:
`make signoff` passed 38 of 42 steps in 227.4 minutes, and its four
failures are revision B's top record runs at both grades, which the kernel
killed for memory while the base's top release runs and revision B's
hand-off ran beside them, and the two release runs that follow them. The
same runs, made by hand afterwards in the same tree and build folder, gave
SIGNOFF PASS in the record and release runs. Every own check passed at
both grades on all four databases. So at commit 9bb043b both grades and
both revisions of the bank, and the base of the top at both grades, sign
off within `make signoff`; revision B of the top signs off at both grades
only in the runs made by hand. `make signoff` now runs at most two top
sign-off runs at once (beccdcf). The run clean-21 of 1dfd023, which has
that schedule, passed its first 25 steps with clean-20's figures but, on a
machine about twice as slow, was stopped after 5 h 29 min in the top's ECO,
before revision B's top sign-off runs and the four top release runs
(`runs/clean_21.rst`), so the schedule is still untried where it matters;
the item stands in `signoff/pending`. Release 1.1 (545f239) remains
the release signed off by one `make signoff`, at 850 MHz.

| Configuration | Base | Revision B |
|---|---|---|
| `apc_bank` (850 MHz) | SIGNOFF PASS, record and release (clean-20, 9bb043b); setup +156.0 ps, 42.689 mW | SIGNOFF PASS, record and release (clean-20); setup +119.0 ps |
| `apc_bank_900` | SIGNOFF PASS, record and release (clean-20); setup +91.0 ps, 44.179 mW | SIGNOFF PASS, record and release (clean-20); setup +54.0 ps |
| `apc_top` (850 MHz) | SIGNOFF PASS, record and release (clean-20); setup +77.4 ps, hold +6.6 ps, 212.637 mW at all levels | SIGNOFF PASS, record and release, by hand after the memory kill (clean-20); setup +77.3 ps |
| `apc_top_900` | SIGNOFF PASS, record and release (clean-20); setup +12.4 ps, hold +6.6 ps, 220.024 mW at all levels | SIGNOFF PASS, record and release, by hand after the memory kill (clean-20); setup +12.3 ps |

Release 1.2's candidate beside release 1.1 (clean-16, commit 545f239, 850
MHz only). The candidate's figures are clean-20's, on one layout closed at 1111 ps and
judged under both grades; hold is read at FF and does not depend on the
grade.

| Figure | Release 1.1 (850 MHz) | Release 1.2 candidate (clean-20), 850 MHz | Release 1.2 candidate (clean-20), 900 MHz |
|---|---|---|---|
| clk_core setup at SS, bank | +81.6 ps; revision B +60.2 ps | +156.0 ps; revision B +119.0 ps | +91.0 ps; revision B +54.0 ps |
| clk_core setup at SS, top | +19.0 ps; revision B +21.7 ps | +77.4 ps; revision B +77.3 ps | +12.4 ps; revision B +12.3 ps |
| Flat timing across levels, setup | +11.9 ps | +69.4 ps; revision B +69.8 ps | +4.4 ps; revision B +4.8 ps |
| Hold at FF | bank +10.5 ps, top +6.8 ps, flat +6.8 ps | bank +10.4 ps, top +6.6 ps, flat +6.6 ps | the same |
| Hold cells | bank 1,186, top 2,110, 6,854 at all levels | bank 1,127, top 2,433, 6,941 at all levels (increase at the top: port inputs, cause not established) | the same layout |
| Sign-off power | bank 42.646 mW; 212.505 mW at all levels | bank 42.689 mW; 212.637 mW at all levels | bank 44.179 mW; 220.024 mW at all levels |
| Static IR drop | bank 0.62%, top 1.42% | bank 0.62%, top 1.42% | bank 0.65%, top 1.47% |
| Top clock skew, port registers | 76.0 ps; port skew top 28.1 ps, bank 38.6 ps | 65.9 ps; port skew top 23.3 ps, bank 29.8 ps | the same |
| Macro clock pins at TT (own check) | SRAMs 42.7 ps, banks 35.4 ps | SRAMs up to 43.5 ps, banks 16.8 to 37.8 ps | the same |
| SLVT share | bank 0.9%, top 5.2% (bank-route-3, top-route-4) | bank 1.6% (306 of 18,864 cells), top 9.0% (2,752 of 30,567) | the same layout |
| Reserves (least) | bank 89.4 ps | bank 156.3 ps, top 179.5 ps | bank 91.3 ps, top 114.5 ps |
| Bank clocks at the top (post-route balance) | banks -14.2 to +0.3 ps at SS, -3.2 to +13.7 ps at FF | banks -12.8 to +2.3 ps at SS, -1.4 to +15.1 ps at FF (u_bank0 0.1 ps over 15 ps) | the same |

The budgets of the grade are in the specification (timing budgets, "900
MHz grade"), reviewed in `doc/design_review.rst` (G1 to G5); the trials are
in `runs/grade900_trials.rst`, and the runs that led to clean-20 in
`runs/clean_17.rst` and `runs/clean_18.rst`.

The candidate is rebuilt the same way: a fresh clone, `git checkout
9bb043b` (or beccdcf or later, whose `make signoff` holds at most two top
runs at once and whose flow files are the same), an empty `build/` and `make
signoff`. Clean-20's `make signoff` took 227.4 minutes on a machine of 15
cores and 48 GB, and its four runs of revision B's top made by hand
afterwards another 79 minutes (07:26 to 08:45).

Release 1.0 is rebuilt from its commit by a fresh clone, `git checkout
bc32270`, an empty `build/` and `make signoff` (about two hours on a
machine of 15 cores). Its flow differs from 1.1's in the clock tree stage
(no scan order, no delay cells), in the top's global route (60 ps of extra
hold uncertainty at the bank pins) and in the post-route repair (no clock
balance).

## Targets and results

Each figure names its run. Release 1.0's figures are clean-10's unless a
run is named. Release 1.1's are clean-16's (commit 545f239) unless a run is
named.

| Target | Specification | Release 1.0 | Release 1.1, clean-16 |
|---|---|---|---|
| clk_core setup | 850 MHz (1176 ps) at SS | bank +81.9 ps, top +18.0 ps (sign-off); revision B bank +59.1 ps, top +18.0 ps | bank +81.6 ps, top +19.0 ps with 76.0 ps of clock skew, against 81.7 ps (sign-off); revision B bank +60.2 ps, top +21.7 ps; flat timing across levels +11.9 ps |
| Hold | no violation at any corner | bank +8.6 ps, top +6.0 ps at FF (sign-off); revision B +8.6 and +5.9 ps | bank +10.5 ps, top +6.8 ps at FF (sign-off); revision B the same; flat +6.8 ps at FF |
| Hold cells | at most half of release 1.0's count at each level (release 1.1) | bank 6,172 (449.9 um2), top 8,447 (615.8 um2), 33,135 at all levels (rel10-rebuild) | bank 1,186 (121.0 um2, 19%), top 2,110 (215.3 um2, 25%), 6,854 at all levels (21%) |
| Sign-off power | lower than release 1.0's (release 1.1) | bank 42.750 mW (clock 1.263, hold 0.160, other 1.654, memories 39.673); 213.068 mW at all levels (clock 7.745, hold 0.892, other 10.360, memories 194.071) (rel10-rebuild) | bank 42.646 mW (clock 1.263, hold 0.031, other 1.679, memories 39.673); 212.505 mW at all levels (clock 7.756, hold 0.179, other 10.500, memories 194.070) |
| Bank clocks at the top | within 15 ps of the register mean after extraction (release 1.1) | banks +30.8 to +68.6 ps at SS and +17.7 to +50.4 ps at FF, clk_cfg -2.8 and -18.0 ps (rel10-rebuild's routed top, read by the balance script) | banks -14.2 to +0.3 ps at SS and -3.2 to +13.7 ps at FF, clk_cfg +10.9 and -13.2 ps, after the post-route balance |
| Routing, DRC, LVS | clean | 0 router violations after routing; DRC and LVS pass at both levels and both revisions | 0 router violations; DRC and LVS pass at both levels and both revisions (clean-15's revision B top had four M2 end-of-line markers from its incremental route, whose held net the reroute now routes again) |
| Static IR drop | at most 1% in the bank, 2% at the top | bank 0.62% at 42.75 mW, top 1.42% at 213.0 mW (sign-off) | bank 0.62% at 42.65 mW, top 1.42% at 212.5 mW |
| Clock pin slew | at most 60 ps at TT | bank 39.9 ps, top 46.6 ps | bank 42.1 ps, top 44.5 ps (clean-15: 60.8 ps on two pins of one far leaf, which now get a leaf of their own) |
| Port registers | within 5% of the period of the mean arrival | top 30.5 ps, bank 39.0 ps (sign-off port skew) against 58.8 ps | top 28.1 ps, bank 38.6 ps |
| Sustained throughput | at least 3.96 events per cycle | 3.999 (evenly spread traffic), 3.842 with random bank choice | same (bench `+test=workload`) |
| Event-to-verdict latency | at most 13 cycles | 10 | 10 (bench `+test=latency`) |
| One venue per bank | 4.0 events per cycle | 4.000 | 4.000 (bench `+test=banked`) |
| Bank size | about 24,000 cells (estimate) | 15,720 at synthesis, 14,624 routed without buffers and ties (sign-off count) | the same, with 3,003.7 um2 of cells against 3,332.0 |
| Bank utilization | 54% at start | 53.2% at floorplan (bank-route-3), 62.7% routed | floorplan unchanged |
| Top size | about 18,000 cells of its own (estimate) | 22,626 at synthesis, 21,450 routed without buffers and ties; 79,946 at all levels | the same counts; 5,035.2 um2 of cells (sign-off) against 5,455.1 |
| Top outline | 1.6 tall to 1 wide, 52% | 224.6 x 360.7 um (1.61), 53.7% routed (top-route-4) | outline unchanged |
| SLVT share | at most 32% of cells | bank 0.9%, top 5.2% (bank-route-3, top-route-4) | not measured again; the 900 MHz layout of clean-18: bank 1.6% (306 of 18,864 cells), top 9.0% (2,757 of 30,554) (`make check-floorplan-final`) |
| Spares | at least 2% of cell area, every cell within 25 um | bank 2.35%, top 2.18%, every cell within reach (bank-route-3, top-route-4) | placed by the same scripts; `make check-floorplan-final` passed at both levels |
| Keep-out | 30 x 30 um northeast, no cells, no routing below M5 | no rows or cells, M1 to M4 obstructed (top-route-4) | floorplan unchanged |
| Bank channels | at most 10 um | 5.04 um (top-route-4) | floorplan unchanged |
| Coverage | at least 90% of lines and branches | top 98.9% and 98.3%, bank 100% and 100% | RTL and bench unchanged |

## Open items

- The release bars (`signoff run --release`) were run on clean-10's base
  only for release 1.0; for release 1.1 they passed on all four
  configurations of clean-16 (and of clean-13), and are part of `make
  signoff`.
- The flow holds register clock pins at the top to 50 ps of slew at SS on
  the placement estimate, which clean-16 turned into 44.5 ps at TT after
  extraction. The sign-off's slew check does not count the clock pins of
  the map SRAMs and banks, so `make check-macro-clock-slew` reads them at
  TT on the extracted top against 60 ps (release 1.1's top: 42.7 ps at the
  SRAMs, about 64 ps at SS, and 35.4 ps at the banks). The flow itself sizes
  their feeds by rule (a BUFx4 beside each SRAM pin), not by a slew target.
- The route check of an incremental route routes again only the held nets
  that meet a routed net in a marker. Markers on one routed net alone are
  left to the sign-off's routing check: revision B's bank reroute leaves
  four end-of-line markers on M4 on the net `spare_21_low` in clean-15 and
  clean-16, which the sign-off's routing check passed.
- The bank's timing view (`write_timing_model`) gives each input a setup
  and hold value that does not depend on the input slew, so the top's
  sign-off cannot see a slow edge into a bank input. Flat timing
  (`make check-flat-timing`) is the check that does. In clean-13 the hold
  repair had put a delay cell (HB4xp67) at 443 of the bank's 454 signal
  inputs, on the port's own net, and flat timing found one path that the
  view's error broke.
- Revision B spends reserves that the base keeps: on clean-10's revision B
  the bank's `select_old_sell` path keeps 59.1 ps against the 80 ps that the
  base must keep (the base keeps 80 ps or more on every such path; `make
  check-reserves` passed on the base, and on clean-16's base with 89.4 ps;
  clean-16's revision B keeps 60.2 ps).
  This reading is listed by `make signoff` and not counted.
- The top's global route estimate does not see the clock balance that the
  clock tree stage fits and the post-route balance restores (banks about
  -6 to +21 ps from the register mean at SS on that estimate), so boundary
  hold is left to the post-route repair (specification, clocking, "Bank
  feeds").
- The detailed router's result differs between runs of the same inputs and
  thread count under a different machine load (clean-6 and clean-7: 7,153
  and 7,205 violations after the bank's first pass), so a resumed or
  repeated run is not an exact copy.
- Memory: the top's detailed route takes about 26 GB. With a second
  `make signoff` beside it on 48 GB, the kernel killed a bank's detailed
  route (clean-14), so runs of `make signoff` go one at a time; alone,
  clean-15's bank flow took 31.8 minutes and its top flow 51.4, and
  clean-16's `make signoff` with its release runs took 3 h 03 min (bank
  flow 28.0 minutes, top flow 55.0).
- Run times depend on the machine: clean-10 took 128 minutes; on the
  machine of clean-12, with runs beside it, the bank's flow took 28.0
  minutes and the top's 68.9, and `make signoff` with its release runs is
  about three hours.
- With the bank of each event drawn at random, the block sustains 3.84
  events a cycle at depth 6 (head-of-line blocking at the ports); no figure
  is given for other depths. The specification's 3.96 is met for evenly
  spread traffic only (each venue sends its events to the four banks in
  turn).
- Mutants left alive by the bench on the base RTL: in the top run, a
  regfile read enable held high, which only costs power, and a malformed
  event that waits for a bank credit (bit 23 of the stage 2 order stuck at
  0 in `wants_bank`), which is equivalent under the interface (a port reject
  takes at most 10 cycles unless earlier events of its venue are queued in a
  bank or wait for room in one). In the bank run, bit 29 of the selected
  counter, which needs 2^29 events on one account and is out of reach of
  simulation. Bit 18 of a reject counter is killed by the run
  `+test=counter_range`. On variant b, 17 of 18 mutants of the changed
  lines are killed; the survivor, a halted order that skips the bank credit
  wait, is equivalent under the same sentence.

- The post-route repair's threshold-voltage loop stops on OpenSTA's worst
  slack, which can be a check that `find_timing_paths` does not list and no
  swap changes: in clean-18's repair session, a check at a bank's clock pin
  (`u_bank0/clk_core`, -42.6 ps with the 40 ps bank margin), so that the
  loop ran all 20 rounds, swapping the listed worst path each round even
  above its margin. In clean-20 (extracted wires read before the
  constraints) the loop stopped after 3 rounds at +11.2 ps; whether the
  hidden check can recur there was not examined.
  The clock tree and global route stages choose the port budgets' reference
  register before their wires exist, and the finish stage's slack report
  reads the constraints before its extraction (`runs/clean_18.rst`).
- Flat timing's port budget reference is the mean clock arrival over both
  levels' registers, 6.6 ps later at SS than the top's own mean in
  clean-18, because the bank clock balance measures each bank as the middle
  of its view's clock tree paths, 9 to 17 ps earlier than the mean of the
  bank's registers. The top's repair keeps 10 ps for it; in clean-20 it
  ended at +11.2 ps, and flat timing at 900 MHz read +4.4 ps on a venue
  input (the top's sign-off +12.4 ps), so little is left there.
- A top sign-off run takes about 11 GB. A third top run beside two of
  clean-18's was killed for memory (trial t-ref's first sign-off), and in
  clean-20 `make signoff` itself ran three top runs and a hand-off side by
  side, and the kernel killed revision B's two top record runs (46 GB of
  48). `make signoff` now runs at most two top sign-off runs at once
  (beccdcf); that schedule has not yet been through a whole `make signoff`.
  It bounds the top sign-off runs only: in clean-21 the top's ECO beside
  the record run of `apc_top_900` took the machine to 43.5 GB of 48.
- The bank clock balance target (each bank within 15 ps of the top's
  register mean at SS and FF after extraction) is read by the balance
  script itself in the post-route repair, with its inserted cells
  estimated: clean-20's `u_bank0` reads +15.1 ps at FF (-12.8 ps at SS),
  0.1 ps over; clean-18's read -17.3 ps at SS, 2.3 ps over, which its
  record did not list. No check of the project's own fails on it, and flat
  timing, which reads the banks' registers directly, passes hold at FF
  (+6.6 ps in clean-20).

## RTL freeze

The RTL was frozen at commit dcd35c3, which the layouts of bank-route-3,
top-route-4 and the clean build clean-3 were built from. From there on, an
RTL change needs a reason from a report, a review or a failing test, named in
its commit. Two such changes followed, both in the top's port. The trial of
the B stepping's halt on top-route-4 took 36 gates against 30
(`runs/eco_trial_apc_top.rst`), so each port's disabled reject comes from an
inverter of its own, with an AND3 and a second OR2 in every top spare group
(`runs/base_change_halt.rst`). Then clean-4's global route showed the stall
path from the enable register through that disabled reject into the port's
clock gates at 36.9 ps, and at -27.8 ps once change 2 joins it, so the port's
credit request reads the enable bit itself (8786123, review case L4). The
bank's RTL is unchanged.

## Using the repository

The test command, which CI runs, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both
levels and `--only lock,design,bench` on their 900 MHz configurations, the
bank flow through global placement, an early sign-off run (`--early`) of
both grades on the placed bank and on the top's synthesized netlist, and the
project's own checks with their self-tests: the floorplan and scan targets on the
placed bank, the top's floorplan targets on its floorplan stage, the spare map,
the separation of the booking selects, the four-state reset simulation, the
hold cell census, the power split and the bank view's scan input slew limit.
It ends with a count of passed and failed steps. Other targets:

| Target | What it does |
|---|---|
| `make signoff` | both levels from the committed files to GDS with the B stepping's ECOs, the sign-off command (record and release runs) on the base and on revision B of each level at both speed grades, the own checks on all four databases and the hand-off; `build/signoff_steps/times.txt` lists each step's start, end and result |
| `make bank-place`, `bank-route`, `bank-repair`, `bank-final`, `bank-views` | `apc_bank` from ORFS synthesis through our own stages and its post-route repair to GDS and its views for the top |
| `make top-place`, `top-route-global`, `top-route`, `top-repair`, `top-final` | `apc_top` with the bank as a macro, through the post-route repair stage to GDS |
| `make function` | the function checks of both levels |
| `make bank-eco` | the B stepping's change 1 on the routed bank: spares reconnected, changed nets routed again, GDS, SPEF, views, spare count, changed-path timing and layer comparison |
| `make top-eco` | the B stepping's change 2 on the routed top with the bank's B layout: spares reconnected, changed nets routed again, GDS, SPEF, spare count and changed-path timing |
| `make handoff HANDOFF_REVISIONS="base b"` | GDS, LEF, Liberty per corner, netlists, SPEF, stand-alone SDC per mode and corner, pin orders and spare maps of both revisions |
| `make handoff-notes` | after the hand-off of both revisions: copies their pin orders and spare maps into `doc/handoff/` and writes the respin note `doc/handoff/respin.rst` |
| `make -f Makefile -f eco/tb/b.mk function-b mutants-b` | the bench and the mutants of the changed lines on variant b |
| `make check-floorplan`, `check-book-selects`, `check-reset-xcheck` | own checks on the placed bank and the RTL |
| `make check-floorplan-top`, `check-floorplan-top-selftest` | the top's floorplan stage on an abstract of the bank's floorplan, in `build/ci/top_floorplan`, and the floorplan check on it: utilization, outline, pin sides and port order, macro orientation, channels, fuse keep-out and the flow's routing layers; placement status, wires, scan chains, SLVT share and spares are not judged there (they do not exist yet) and are judged by `make check-floorplan-final` inside `make signoff`. The self-test breaks four settings (`tests/cases/floorplan_bad_top.tcl`) and wants a FAIL line for each |
| `make check-floorplan-final`, `check-reset-xcheck-netlist` | the floorplan and target checks on both routed levels, and the four-state reset check on their netlists |
| `make check-scan-shift`, `check-flat-timing` | scan shift through every chain and flat timing (modes `func`, `900_func` and `shift`), on the levels' databases |
| `make check-reserves`, `check-macro-clock-slew` | the B stepping's reserves at both grades, and the clock pin slew of the top's SRAMs and banks at TT, on the routed databases |
| `make bank-path-classes`, `top-path-classes` | the worst setup path of each path class of a level, with its clock, cell, wire and macro delays (a report) |
| `make model` | the protocol models, outside CI |

Revision B's sign-off runs from `build/variant_b`, a copy of the tree with
the `eco/` patches applied, so that its RTL and bench checks see revision B.
That copy has no locked files beside it, so its `lock` item reads N/A; the
same limits files are compared by the base's runs.

A stopped `make signoff` is continued by running it again in the same
checkout and build folder: flow stages whose inputs are unchanged are kept
(below), and a sign-off run that passed on the same commit and databases is
kept, so the run goes on from the step that was cut. Steps that ran beside
the cut one run again.

Build products go to `build/`. Every result is rebuilt from the committed
files. Each flow stage reruns when the content of its inputs changes
(scripts, RTL, constraints, configuration, thread counts and the stage it
reads), not their dates: `scripts/stamp.sh` keeps a stamp of that content
for each stage under `build/stamps/`, and CI checks that a touched input
reruns nothing. In this repository "ECO" means the metal-only changes of the
B stepping only; the base flow's last stage on the routed database of
either level is its post-route repair (`flow/post_route_repair.tcl`).

## Tools

The project needs the machine's `signoff` command, which is its sign-off
(only SIGNOFF PASS is signed off), and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog and KLayout. `make model`
also needs rumur (Debian package `rumur`) and a C compiler.

## Documents

- `doc/specification.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports, formats, registers and ordering rules
- `doc/integration.rst`: notes for chip integration
- `doc/design_review.rst`: review cases and what covers them
- `runs/runs.rst`: the table of runs, with a record for each run that decided something
