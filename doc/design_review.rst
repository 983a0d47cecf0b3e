Aldan-APC design review
=======================

The plan was reviewed before any design work by engineers who had no part in
it, working from the requirements and the plan alone. They worked concrete
cases through it and reported only faults that they could show. Every fix
below is part of the Aldan-APC specification.

A row names the runs that cover its case. A run that does not exist yet is
marked planned. Testbench runs are named by their ``+test`` argument.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With a long limit of 16,384, repeated buys of 600,000 wrap the 20-bit
       open buy, so the fourth buy passes while the true open quantity is
       2,400,000.
     - serious
     - A new order whose open quantity plus quantity carries out of 20 bits
       is rejected as open-quantity overflow. The carry settles ahead of the
       compares.
     - ``+test=checks``, ``+test=random``
   * - R2
     - One port streaming into one bank got two events in three cycles,
       because two response credits faced a three-cycle credit loop. Four
       venues on four banks gave 2.67 events a cycle.
     - serious
     - Credits come straight from the sending register, the bank's boundary
       register counts as a request slot (depth + 1 credits), and each port
       has three-entry response FIFOs with three credits per bank.
     - ``+test=banked`` at depth 6 and, built with ``APC_QUEUE_DEPTH=2``,
       at depth 2 (4.0 events a cycle, latency 10), ``+test=workload``,
       ``+test=latency``
   * - R3
     - A cfg reset during a limit write let the core's late acknowledge
       complete the next write, which was never performed.
     - serious
     - The core side exports busy until its handshake is idle. After a cfg
       reset every AXI ready stays low until busy and acknowledge are low.
     - ``+test=cfg_reset``
   * - R4
     - A reset falling just after an edge left ``ev_ready`` high at the next
       edge, so the venue counted an event that the reset then cleared. The
       AXI readies behaved alike.
     - serious
     - Every ready output is gated by its domain's ``ready_enable``, which
       falls with the pin. The path is timed as a reset path.
     - ``+test=core_reset``, ``+test=cfg_reset``, four-state reset
       simulation of the final netlist (planned)
   * - R5
     - A core reset swept every record to zero, so later fills underflowed
       and new buys could leave an account far over its limit, with no way
       to read or restore the positions.
     - serious
     - A core reset keeps the SRAM contents and disables checking. Records
       are read and written over AXI, word 0 through a staging register.
       Zeroing is a separate clear command.
     - ``+test=core_reset``, ``+test=clear``
   * - R6
     - Change 1 put twenty spare AND gates on the 20-bit open bus, which
       loaded the borrow net with about 20 fF and missed timing by about
       200 ps, with no resizing allowed.
     - serious
     - The open field is booked through an AND-OR mux with one-hot selects,
       and the clamp drives both selects low in six to eight gates. The base
       keeps 80 ps at SS on the select path.
     - select-path timing at placement and routing, change 1 ECO run
       (planned)
   * - R7
     - Two 42 um limit SRAMs stack to 84 um in a bank no taller than 78 um,
       and side by side one faces the other's blocked M1 to M4.
     - minor
     - The limit SRAMs form a second facing pair with its own pin channel.
       The bank width is derived from four macro columns.
     - bank placement run: facing pairs placed legally, routing pending
   * - R8
     - The halt net was longer than a spare flop can drive, and two extra
       buffers took change 2 to its 30-gate limit.
     - minor
     - The net is routed on M7 from one high-drive spare buffer, every
       west-strip spare group holds a BUFx4, and the port logic is kept to
       two or three gates.
     - change 2 ECO run (planned)
   * - R9
     - A limit of zero still accepted a buy of 100 scaled units, because the
       compare allowed 127 units above 128 times the limit.
     - minor
     - A limit L allows a worst case of at most 128 L.
     - ``+test=checks``
   * - R10
     - The locked cell counts of 48,000 and 36,000 are twice the planned
       sizes, so the size check passes a netlist much larger than planned.
     - not adopted
     - None. Every size is an estimate, and synthesis settings alone move an
       ASAP7 count by half, so the locked count is a ceiling against gross
       growth. The planned sizes stay in the specification and are corrected
       from the first synthesis, and the area goal added at RTL freeze bounds
       the area.
     - first synthesis: 14,043 bank cells at depth 4 and 15,678 at depth 6

Further cases
-------------

These cases were found afterwards by reading the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - An asynchronous reset assertion reaching synchronous-reset flops could
       reset the SRAM write enable at one edge and the address or data at
       the next, writing a mixed position record.
     - serious
     - ``reset_n`` is synchronized in assertion as well as release, so every
       register is reset at one edge. Only the readies use the asynchronous
       ``ready_enable``.
     - ``+test=core_reset`` with the reset at several phases, and the
       crossings check of sign-off, which fails if the raw reset reaches
       anything but a synchronizer chain (planned at first sign-off)
   * - S2
     - Synthesis could merge or restructure the two booking selects, leaving
       no pair of nets that the clamp can drive low.
     - serious
     - The booking mux is its own module, ``apc_book_mux``, whose hierarchy
       is kept through synthesis and repair.
     - change 1 trial ECO run on the routed base netlist, before base freeze
       (planned)
   * - S3
     - The halt gates of change 2 sit on each port's local-reject, bank-valid
       and reason paths, for which no slack was reserved.
     - serious
     - The base keeps 80 ps at SS on those paths, as on the select path.
     - reserve check on the placed and routed timing, change 2 ECO run
       (planned)
   * - S4
     - The top's 2% IR budget named no load for the banks, so the drop could
       be analysed without the 16 mW of SRAMs in each bank.
     - none (held)
     - None needed. The top's analysis loads each bank instance with its own
       measured power from the bank's sign-off run, and a bank without a
       power figure fails the top's drop check.
     - top IR-drop check at sign-off (planned)
   * - S5
     - Status could not be read during a position clear, because every
       access that needs the core ended with SLVERR, so software could not
       see the clear finish.
     - minor
     - Control and status accesses complete with OKAY during a clear. Only
       map, limit, counter and position accesses end with SLVERR.
     - ``+test=clear``

Later changes
-------------

Changes made after the review that alter the plan, with the case that
forced each one.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The 16 x 12 multiply and the port checks in one cycle left about 2 ps
       of ideal slack at SS, which layout would not keep.
     - serious
     - The map data register holds three partial products, which the route
       stage adds. A skid register behind the registered ``ev_ready`` keeps
       one event a cycle. Latency stays at 10 cycles.
     - ``+test=latency``, ``+test=banked``, top placement run (planned)
   * - L2
     - With each event's bank drawn at random, a port waiting for one
       bank's credit stops its events to the others, and the block
       sustains 3.84 events a cycle at depth 6, under the 3.96 of the
       workload figure.
     - minor
     - None in the design. The figure of 3.96 holds for traffic spread
       evenly over the banks, which the specification now states. The
       random case is measured and reported, not judged.
     - ``+test=workload`` (``random_bank_events_per_cycle``)
   * - L3
     - An idle AXI slave with registered readies takes a read address and a
       complete write at one edge, which the interface forbade.
     - minor
     - The interface allows it and requires the write to be served first.
     - ``+test=axi``, ``+test=cfg_reset``
   * - L4
     - In the base of clean-4, each port's credit request read the disabled
       reject, so the halt's OR2 of change 2 would also sit on the stall
       path from the enable register into the port's stage 2 and skid clock
       gates. At global route that path kept 36.9 ps in port 3, and the
       change took it to -27.8 ps. The reserve check did not time it.
     - serious
     - The credit request reads the enable bit itself, so the halt gates
       stay off the stall path. A halted order then waits for a bank credit
       like an accepted one, which the interface allows. The reserve check
       times every path through the nets that a gate of either change joins,
       clock gate enables included.
     - ``make check-reserves`` and its self-test with the stall path put
       back (``tests/cases/reserves_stall_path_top.tcl``), in the clean run
       of ``make signoff``

Clocking review for release 1.1
-------------------------------

The clocking plan of release 1.1 (scan order along the tree, delay cells
for hold, port registers at the mean, and the bank feeds balanced on the
routed top in place of the extra hold uncertainty at the bank pins) was
reviewed from the requirements and the changed specification alone, before
the trial of both levels. The review worked port, boundary, shift and
reserve cases at SS and FF. The fixes are in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A top register into a bank input in flat timing pays the derate on
       the top's whole insertion, about 25 ps more than the bank's own
       sign-off, and a balanced bank may still be 15 ps off the mean. The
       400 ps split leaves that out.
     - minor
     - The budget section states both terms. The lanes keep over 600 ps,
       so the split stands.
     - flat timing in ``make signoff``: clean-13 kept the lanes, and read
       -14.0 ps on a scan input into a bank, a case this row did not name
       (a delay cell at the bank's port sees the top's slew, which the
       bank's view does not model; ``runs/clean_13.rst``), addressed by
       e720dbc and fd0f6b0; clean-16 passed it (+11.9 ps at SS, +6.8 ps at
       FF)
   * - C2
     - Before the balance, banks 0 and 1 are 64 to 71 ps late at SS. A
       repair or check that ran before the balance would buy hold cells
       for a state that the top does not keep.
     - serious
     - The order on the routed top is stated: balance, post-route repair,
       incremental route, final extraction, then sign-off, reserves and
       flat timing.
     - ``flow/apc_top/repair.tcl``, clean-12, clean-13 and clean-16
   * - C3
     - The global route estimate does not see the restored balance (banks
       about -6 to +21 ps from the mean at SS), so boundary hold can move by
       about 20 ps at FF between that stage and the routed top.
     - minor
     - The specification says so, and leaves boundary hold to the
       post-route repair, whose cells are counted with the bank inputs.
     - hold census of clean-12 (no hold cell on a bank input)
   * - C4
     - One core chain length serves two corners, and the plan did not say
       how a bank left late by it is treated.
     - minor
     - The length is the one whose worst distance from the mean over the
       banks and both corners is least; early banks then get chains of
       their own.
     - ``flow/apc_top/clock_balance.tcl`` logs of clean-12 and clean-13
   * - C5
     - The ``clk_cfg`` chain was not defined, and the crossings in the
       bridge take the whole offset between the two means.
     - serious
     - The ``clk_cfg`` chain is fitted on the extracted wires to the
       ``clk_core`` mean at SS and FF. The repair after the balance
       repairs the crossings, and ``make check-reserves`` times the
       bridge's reserve paths on the final database.
     - clean-12: ``clk_cfg`` within 12.8 ps; clean-13: within 14.2 ps;
       clean-16: within 13.2 ps; ``make check-reserves`` passed in all
       three
   * - C6
     - The shift moves every port's budget by a tenth of it (about 6 ps at
       SS and 4 ps at FF), which the plan denied.
     - minor
     - Stated. The post-route repair after the balance covers the ports.
     - clean-12
   * - C7
     - Top outputs need about 19 ps of delay for hold at FF, which the plan
       said the clock-to-output covers.
     - minor
     - Derived per level.
     - hold census of clean-12 (no output needed a hold cell)
   * - C8
     - Shift paths within one clock net kept 13.2 ps at worst, under the
       15 ps margin, so they do take hold cells.
     - minor
     - Counted: 90 of 3,557 in the bank's trial.
     - run bank-cts-trials
   * - C9
     - The reorder could put a synchronizer's first stage last in a chain.
     - serious
     - The rule on chain ends is applied again after the order, with the
       top's reset nets and their buffers.
     - ``flow/scan_order.tcl``; clean-12's scan shift check then found
       the scan output fault fixed in 45435af
   * - C10
     - A spare flop might end on a leaf of the other clock and make its
       chain cross domains.
     - minor
     - No change: the tree builder and the leaf moves of the clock tree
       stage stay within one clock's tree, and the order keeps each chain's
       flops.
     - ``make check-scan-shift`` and the sign-off command's crossings
       check, both passed on the base and revision B of clean-13 and of
       clean-16
   * - C11
     - The top's hold repair keeps only 10 ps of setup, and an HB4 costs
       67 ps at SS, so a reserve path could fall under 80 ps.
     - minor
     - Per picosecond of hold at FF an HB4 costs about the same setup at
       SS as a BUFx2, so the risk is the one that release 1.0 ran. The
       reserve check judges the final databases.
     - ``make check-reserves``: clean-13's base kept 81.7 ps at least,
       clean-16's 89.4 ps
   * - C12
     - The choice of the post-route balance was argued only against the
       clock wire value, and its costs were not weighed.
     - minor
     - A third option, a feed fit offset by an earlier run's measurement,
       is weighed, and the costs are stated.
     - specification, clock tree

900 MHz grade
-------------

The budgets of the 900 MHz grade were reviewed from the requirements and the
changed specification alone, before the trials at 1111 ps. The review worked
the bank loop at SS with the derate, the crossings between port 0 and bank 3
both ways, the venue inputs, revision B's two changes, the ``clk_cfg``
crossings and the SLVT share. It confirmed the budget arithmetic, the loop's
threshold-voltage fix, the clamp's margin at both grades (about 51 ps at
900 MHz and 116 ps at 850 MHz), the crossings between the clocks (557 ps on
the worst) and the SLVT headroom. Its findings follow.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The bank's 400 ps outside and 676 ps inside split leaves out about
       40 ps that flat timing charges (the derate on the top's whole
       insertion and the bank balance), so the bank's worst input path,
       ``rst_core_n`` into a counter's clock gate at 16.6 ps in the bank
       alone, reads about -18 ps flat at 900 MHz.
     - serious
     - The bank's repair keeps 80 ps of setup on every path at 1111 ps,
       which covers the 40 ps on every bank port path. Flat timing of
       release 1.1's layout at 1111 ps showed the case at -38.0 ps (from
       the top's reset synchronizer into bank 0's counter gates).
     - flat timing at 1111 ps (``900_func``) in ``make signoff``: clean-17
       read -29.1 ps (``scan_in[5]`` into bank 0) and -4.4 ps (bridge
       address into bank 0), paths that the top's own timing passed. The
       bank's 80 ps covered the bank's side, not the top's, so the top's
       repairs now keep 40 ps more on every path into a bank (d4d3413;
       trial-900-2 at global route). clean-18 (1712794): every path into
       a bank passes in flat timing at 900 MHz (the worst path is a venue
       input, G2), and again in clean-20 (9bb043b). Trial flat run on
       clean-16's databases: -38.0 ps
   * - G2
     - The venue input fix is not shown to close. With the register
       within 30 ps of the mean, the budget formula leaves -23.6 ps on
       ``ev_data[301]`` into port 4's ``main_order[39]``, the hold cells
       on the input take 107 ps each at SS, and no stage is named that
       moves those registers.
     - serious
     - The trials at 1111 ps read that path class, its register offset
       and its hold cells, and the fix follows what the paths show.
     - trial-900-1 (venue inputs +23.3 ps on the placement estimate, two
       HB4 cells 216 ps of the path) and clean-17, whose top sign-off and
       flat timing at 900 MHz found no venue input path under 0; flat
       timing of clean-16 at 1111 ps: -53.1 ps on that path. clean-18
       found the case: ``ev_data[494]`` into port 7's ``skid_order[39]``
       at -11.5 ps in sign-off and -15.8 ps flat, three hold cells 275 ps
       of the path, which the post-route repair read at +1.9 ps because it
       chose the port budgets' reference register before reading the
       extracted wires (fixed in 6f66f4a; trial t-ref: flat +29.8 ps,
       runs/clean_18.rst). clean-20 (9bb043b, with the fix): the class is
       still the worst at 900 MHz, ``ev_data[430]`` into port 6's
       ``skid_order[39]``, +12.4 ps in the top's sign-off and +4.4 ps
       flat, two hold cells 214 ps of the path (runs/clean_20.rst)
   * - G3
     - The port skew window at 900 MHz is 5% of 1111 ps, 55.6 ps, not
       58.8 ps, and a register allowed 30 ps either side of the mean
       spreads 60 ps.
     - minor
     - The target is the sign-off's window at each grade. Release 1.1's
       port skew was 28.1 ps at the top and 38.6 ps in the bank.
     - ``apc_top_900`` and ``apc_bank_900`` sign-off in clean-17: port
       skew 25.7 ps at the top and 29.8 ps in the bank
   * - G4
     - The top's 80 ps reserve is below the halt gates' measured cost of
       up to 113 ps, so a reserved path with 80 to 112 ps in the base
       would fail in revision B.
     - minor
     - The top's ECO stage times every changed path at both grades and
       fails a negative slack, whatever the reserve. On clean-16's top at
       1111 ps the least reserve was 131.8 ps (port 7, bank-valid).
     - ``make check-reserves`` at 900 MHz in clean-17 (top 95.5 ps least);
       ``make top-eco`` timing at both grades not yet run (clean-17's top
       ECO stopped in its reroute); trial reserve check on clean-16 at
       1111 ps
   * - G5
     - The loop's figures leave the register's setup time out.
     - not adopted
     - The projection from the measured 89.4 ps does not depend on the
       split, and LVT covers even the larger gap.
     - specification, 900 MHz grade
