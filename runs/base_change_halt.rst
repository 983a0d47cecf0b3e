Base change for the new-order halt (change 2 of the B stepping)
===============================================================

The trial of change 2 on the routed top of run top-route-4
(``runs/eco_trial_apc_top.rst``) took 36 gates and one flop against the
change's budget of 30 gates and one flop. This record gives the change of the
base that makes change 2 fit, and what was run to show that it does, that the
base keeps its function and that placement timing holds. The change is
``eco/base_change/base.patch``. The runs below applied it to a copy of the
repository (commit 6fc76ca); it was then applied to the base itself, after
commit d44472d, so that the next build of the base carries it. The clean
build clean-3 (commit 963a729) was started before, and does not.

Result: on the placed database of the changed base, change 2 takes 30 gates
and one flop, 3 gates in each of the eight ports, built by
``eco/base_change/change2_count.tcl`` from the placed spares. The changed RTL
was proved equal to the frozen RTL, the existing bench passes on it, and
placement ends with 0 of the 24 port reject paths below the 80 ps reserve, as
the base does.

The problem
-----------

In the base netlist the enable bit reaches each port through two buffer
trees, one of the inverted value (the enable register's QN, named
``g_port[0].u_port.disabled_reject`` for all eight ports) and one of the true
value. Synthesis merged the eight ports' ``disabled_reject = ~enable`` into the
register's output and pushed the inversion into the loads, so a port's
``wants_bank`` and accept terms read the true tree while its reject and reason
terms read the inverted one. Each port then needs a gate for each polarity
that it reads, and where the true opcode bits at stage 2 were missing a NAND2
and a NOR2 instead of one NOR3. With one OR2 in each spare group, ports drew
OR2 gates from groups up to 46 um away.

The change
----------

RTL (no change of function):

- ``rtl/apc_net_inv.sv``, new: an inverter as a module of its own with
  ``keep_hierarchy``. The front end gives each instance a module of its own,
  so each port gets an inverter cell that synthesis neither merges with the
  other ports' nor folds into its loads.
- ``rtl/apc_port.sv``: ``disabled_reject`` is the output of the port's
  ``apc_net_inv u_disabled`` of ``enable``; ``wants_bank`` reads
  ``~disabled_reject`` instead of ``enable``, so nothing else in the port reads
  ``enable``; ``disabled_reject`` and ``reason_bit0`` carry ``(* keep *)``.
- ``designs/apc_top.json``, ``designs/apc_bank.json`` (bench file list): the
  new file.

``(* keep *)`` on the wires alone was tried first on a small model of the
port (eight instances reading one enable register, read with ``read_slang
--keep-hierarchy`` and synthesized with ``synth -flatten`` as the ORFS script
does, without its mapping to cells): the eight kept wires came out as names of one net, driven by one
inverter, and the reason and ``wants_bank`` terms still read the register's
output directly. The kept module is what gives a driver per port.

Spare mix (``flow/apc_top/spares.tcl``): every group gains an AND3x1 and a
second OR2x2, added at the end of ``spare_gates`` so the other spares keep
their names.

Change 2 on this base, per port: ``halted = AND3(halt, QN of opcode bit 1,
QN of opcode bit 0)`` (a new order is opcode 00, and the stage 2 opcode
register is SDFHx1 with QN only), one OR2 of the port's ``disabled_reject`` and
``halted`` that takes over all loads of ``disabled_reject``, and one OR2 of
reason bit 0 (the D net of ``reject_reason[0]``) and ``halted``. The reason
term keeps reading the OR2's output as its disabled input, which still gives
``halted | reason_bit0``.

The halt register is the spare flop nearest the enable register, so it holds
the halt bit and its QN gives the inverted value. The AND3 gates need the
true halt, so an INVx1 beside the flop feeds the BUFx4 that drives the halt
net. That inverter is the thirtieth gate: the change ends at the budget, with
no gate to spare. Storing the inverted bit instead does not help. Its next
state then takes three gates, and its read-back needs the true value and
takes three gates too.

Numbers
-------

Synthesis of the changed copy: one ``apc_net_inv`` module per port, each with
one INVx3 cell. At the placed database each port's ``disabled_reject`` is
driven by ``g_port[N].u_port.u_disabled/_0_`` and has 3 or 4 loads, all in
that port. The floorplan reads 22,684 cells (3,743 um2 with scan) and makes
the same die as top-trial-5, 224.64 x 360.72 um.

Change 2 from the placed spares (``ECO SPARE`` lines of the script; distance
from the spare to the nearest other cell on each pin's net, um):

.. list-table::
   :header-rows: 1

   * - Part
     - Spares (group)
     - Gates
   * - halt register
     - spare_13_flop_0 (SDFHx1)
     - flop
   * - next state
     - spare_13_oai21_9, spare_13_aoi21_7
     - 2
   * - read-back
     - spare_13_nor3_6, spare_13_or2_12
     - 2
   * - true halt, halt net driver
     - spare_13_inv_13, spare_13_buf_16 (BUFx4)
     - 2
   * - port 0
     - spare_19 and3_17, or2_12, or2_18 (AND3 pins 27.6 to 53.7, OR2 up to 35.5)
     - 3
   * - port 1
     - spare_08 (up to 37.2)
     - 3
   * - port 2
     - spare_18 (up to 37.3)
     - 3
   * - port 3
     - spare_05 (up to 42.1, the halt pin)
     - 3
   * - port 4
     - spare_15 (up to 42.1, the halt pin)
     - 3
   * - port 5
     - spare_03 (up to 32.9, the halt pin)
     - 3
   * - port 6
     - spare_02 (up to 27.3)
     - 3
   * - port 7
     - spare_12 (up to 32.4, the halt pin)
     - 3
   * - total, against 30 and one flop
     -
     - 30 gates, 1 flop

::

  ECO PORT GATES 3 3 3 3 3 3 3 3
  ECO GATES 30
  ECO FLOPS 1
  eco: within the budget of 30 gates and one flop

Each port's three gates come from one group, the nearest group to the port's
opcode flops, reason register and ``disabled_reject`` loads that still holds
a free AND3 and two free OR2. The stage 2 logic of ports 0, 1 and 2 sits
together, and each group serves one port, so port 0 drew from a group 35 um
from its loads and 54 um from its opcode flops. The halt pin distances are to
the next AND3 on the halt net.

Spares and their rules:

.. list-table::
   :header-rows: 1

   * -
     - top-trial-5 (base)
     - changed base
   * - groups, group area (place_scan's ``spares:`` line)
     - 47 of 2.36 um2
     - 47 of 2.54 um2
   * - share at spare insertion (same line)
     - 2.9% of 3,822 um2
     - 3.1% of 3,816 um2
   * - share at 3_place.odb, spares over all standard cells, spares included
     - 111.0 of 4,580.1 um2, 2.42%
     - 119.2 of 4,590.4 um2, 2.60%
   * - farthest logic cell from a group's centre
     - 21.4 um
     - 21.4 um
   * - design area after detailed placement
     - 42,333 um2, 53%
     - 42,343 um2, 53%

Both shares are above the 2% floor, and the group grid is the same, 4 x 11
plus 3 above bank 0. The floorplan reserves 3%
of the cell area for spares (112 um2). The groups now take 119 um2, 7 um2
more, at 52% core use. Detailed placement legalized every spare
(``check_placement`` passed in the stage).

Timing at placement, the stages' own lines (SS, placement parasitics, ideal
clocks), base from top-trial-5's ``place_detail`` log:

.. list-table::
   :header-rows: 1

   * -
     - top-trial-5 (base)
     - changed base
   * - ``timing:`` setup WNS / TNS
     - 15.0 ps / 0.0 ps
     - 37.2 ps / 0.0 ps
   * - ``timing:`` hold WNS (repaired at the clock tree stage)
     - -6.9 ps
     - -8.1 ps
   * - ``reserve:`` paths below 80 ps
     - 0
     - 0

.. list-table::
   :header-rows: 1

   * - Port
     - local-reject (base / changed)
     - bank-valid
     - reason
   * - 0
     - 316.0 / 358.2
     - 301.8 / 269.4
     - 401.2 / 392.9
   * - 1
     - 330.4 / 375.6
     - 348.6 / 265.9
     - 393.3 / 443.6
   * - 2
     - 408.3 / 415.3
     - 337.0 / 277.0
     - 458.9 / 479.9
   * - 3
     - 404.1 / 393.5
     - 390.2 / 252.8
     - 435.0 / 482.0
   * - 4
     - 418.6 / 353.1
     - 384.3 / 332.8
     - 443.8 / 463.8
   * - 5
     - 403.7 / 394.2
     - 383.9 / 308.3
     - 440.8 / 479.7
   * - 6
     - 374.2 / 345.2
     - 356.4 / 262.3
     - 440.3 / 397.9
   * - 7
     - 354.4 / 354.1
     - 297.1 / 256.7
     - 380.7 / 444.2

The bank-valid reserve fell in every port, by 32 to 137 ps, and stays above
250 ps. Port 3 shows the largest drop, and the path from the
enable register to its ``rq_valid`` is the one that sets it (slack 265.7 ps,
586.3 ps in the base). The enable bit reaches the port at about the same time
as in the base (250 ps, against 262 ps), and the port's two inverters add
23 ps. The rest comes from how synthesis mapped the port's stall logic below
the kept net: eight gates after the port's inverter, among them two AND3x1
at 234 and 193 ps slew, against five gates in the base. The other ports'
worst bank-valid paths start at the bank credit pops, the stage 2 lookup
register or (port 4) the request valid register. These path figures are from
a separate placement-parasitics session on each ``3_place.odb`` (``paths:``
lines), which differ from the stage's lines by up to 13 ps.

With change 2 connected on the placed database (no routing, the halt net
unbuffered, placement parasitics), the script's ``eco reserve`` lines read at
least 137.6 ps (port 3 bank-valid). Local-reject reads 255.0 to 412.5 ps and
reason 257.6 to 413.2 ps, all above 80 ps. These figures are for orientation
only: they are not routed, extracted figures.

Function
--------

- Equivalence of the changed RTL with the frozen RTL (``apc_top``, the banks,
  map SRAMs and register files cut out as black boxes, the clock gate as one
  function in both), with Yosys ``equiv_make``, ``equiv_simple -seq 2``,
  ``equiv_induct -seq 2``, ``equiv_status -assert``: 8,190 of 8,190 points
  proved, "Equivalence successfully proven", 33 s. The same run with the
  changed port's ``wants_bank`` broken (``|`` for ``&``) fails with 8 unproven
  points, one per port. Before one name was kept for each net ahead of the
  cuts, a first run left 928 points unproven, all on the map SRAM read data,
  because a cut net had two names and each design used a different one. It
  was not counted.
- The existing bench through sign-off, from the changed copy:
  ``PASS  bench        16 of 16 items passed, 64 s``; and the design check on
  the changed file lists: ``PASS  design       14 of 14 items passed``.
- The change script stops on the unchanged base (top-trial-5's
  ``3_place.odb``) as it must:
  ``eco: port 0 disabled reject is driven by u_bridge.enable$_SDFFE_PN0P_``.

What was run
------------

From a copy of the repository with the patch applied
(``build/eco/base_change/repo``), at 4 threads:

- ORFS synthesis with the top's settings (TOP_ORFS of ``flow/apc_top/top.mk``:
  ``flow/apc_top/config.mk``, DONT_USE_CELLS on make's command line, the bank
  view of ``build/flow/apc_bank/views``), WORK_HOME
  ``build/eco/base_change/orfs``: 2 min 8 s.
- ``openroad -exit -no_init -threads 4 flow/apc_top/STAGE.tcl`` for floorplan
  (22 s), pdn (4 min 54 s, 2.4 GB), place_global (7 min 27 s), place_scan
  (44 s) and place_detail (1 min 16 s), with TOP_DIR
  ``build/eco/base_change/top``, the copy's TOP_VARS and TOP_SYNTH and the bank
  views of bank-route-3.
- ``eco/base_change/change2_count.tcl`` on ``top/3_place.odb`` (49 s), which
  writes ``top/3_place_eco.odb``; the same script on a copy of top-trial-5's
  ``3_place.odb``.
- The equivalence run (a Yosys script in the build folder, not in the
  repository), the placement-parasitics path sessions, and
  ``signoff run signoff/apc_top.toml --only bench`` and ``--only design`` with
  ``--out`` folders under ``build/eco/base_change``.

Logs are in ``build/eco/base_change/logs`` and ``build/eco/base_change/top/logs``.

What was not run
----------------

- The clock tree, routing, repair and finish of the changed base, and so no
  routed or extracted timing at SS or FF. The reserve of the port reject
  paths after routing, with change 2 in, remains to be shown on the rebuilt
  base. In top-trial-5 the smallest reserve went from 297 ps at placement to
  227 ps at global route.
- Routing of change 2 (the script only connects and counts), its timing, and
  the sign-off equivalence of a B variant on this base.
- Gate-level simulation, coverage and mutants on the changed base, and a
  whole sign-off run.
- The placement of the three spare gates of ports 0 to 2 so that all come
  from within 25 um. The spare grid was not changed, and port 0 draws from a
  group 35 to 54 um away.
