Trial ECO of change 2 on apc_top
================================

The new-order halt of the B stepping (control bit 1, reason code 13 in all
eight ports) was tried as a metal-only change on the routed top of run
top-route-4 (``build/flow/apc_top/6_final.odb``, copied to
``build/eco/apc_top/base_6_final.odb``). The bank stays the base bank of
bank-route-3, with its views from ``build/flow/apc_bank/views``. Only placed
spares were used: no instance was added, moved, resized or removed.

The change does not fit the budget on this base. It takes 36 gates and one
flop against 30 and one. Built anyway, it routes with no violation from the
router, proves equal to the patched RTL, and meets setup and hold on every
changed path at SS and FF, with 83.3 ps left at SS against the planned 80 ps
reserve. The reasons for the gate count and what the base must change are in
the last section.

Commands
--------

All from the repository's root::

  bash eco/apc_top/synth.sh                       # patched copy, ORFS synthesis
  bash eco/apc_top/smoke.sh                       # Icarus smoke test, B revision
  bash eco/apc_top/smoke.sh base                  # the same test on the frozen RTL
  bash eco/apc_top/run.sh eco/apc_top/change.tcl change
  ECO_ROUTE_INPUT=5_eco_connected.odb \
    bash eco/apc_top/run.sh eco/apc_top/route.tcl route
  bash eco/apc_top/run.sh eco/apc_top/extract.tcl extract
  ECO_DB=... ECO_SPEF=FILE|placement ECO_CORNER=slow|fast ECO_LABEL=eco|base \
    bash eco/apc_top/run.sh eco/apc_top/timing.tcl timing_LABEL_CORNER
  signoff run signoff/apc_top.toml -D variant=b --only equiv \
    --out build/eco/apc_top/signoff_equiv
  signoff run signoff/apc_top.toml -D variant=b --only frozen \
    --out build/eco/apc_top/signoff_frozen

The trial ran from the scripts of commit 8f9c9f7, which the ``top-eco`` stage has since replaced. Logs are in ``build/eco/apc_top/logs``. ``run.sh`` runs OpenROAD at 4 threads
with the base's settings (``flow/apc_top/load.tcl``) and the work folder
``build/eco/apc_top``. ``change.tcl`` reconnects the spares, routes the
touched nets globally and writes ``5_eco_connected.odb``. ``route.tcl`` runs
the detailed route and writes ``6_final.odb``, DEF, netlist and GDS.

RTL and smoke test
------------------

``eco/apc_top/rtl.patch`` adds the ``halt`` register to ``apc_cfg_bridge``
(reset 0, written together with bit 0, read back as bit 1) and a ``halt`` input to
every ``apc_port``. In the port a halted new order (``halt`` and opcode 00) is
rejected as disabled, and reason bit 0 is set on top, which turns code 12
into 13 ahead of every other port reason. ``wants_bank`` now reads
``disabled_reject``, so a halted order no longer waits for a bank credit.
That last point follows the base netlist, where the enable bit feeds
``wants_bank`` and the local reject through the same gates.

The smoke test (``eco/apc_top/halt_smoke.sv``) maps instrument 5 as invalid
in every port, sets control to 3 and sends a new order, a cancel and a fill
on each port. It checks 13 for the new order and 8 (unmapped) for the others,
the read-back of 3, 2 and 1, and 13 ahead of 12 while checking is disabled::

  B revision:    SMOKE PASS (0 misses)
  frozen RTL:    SMOKE FAIL (11 misses)

Synthesis of the patched copy took 2 min 8 s and has one more register,
``u_bridge.halt``. The existing testbench was not run on the B revision.

Netlist points
--------------

The base netlist was read before the script was written. The enable
register's inverted output (``g_port[0].u_port.disabled_reject``) runs
through a buffer tree to every port, and through an inverter (``_32144_``)
into a second tree of the true value. What each port reads:

.. list-table::
   :header-rows: 1

   * - Port
     - Inverted enable read by
     - True enable read by
     - True opcode bits at stage 2
   * - 0
     - OR3, NOR2, reason[2]
     - AND5 (accept)
     - both
   * - 1
     - OR3, NOR2, reason[2]
     - none
     - both
   * - 2
     - OR3, NOR2, reason[2]
     - none
     - bit 0 only
   * - 3
     - NOR2, reason[2]
     - AND3 (wants_bank)
     - both
   * - 4
     - NOR2, reason[2]
     - AND3 (wants_bank)
     - both
   * - 5
     - NOR2, reason[2]
     - AND3 (wants_bank)
     - both
   * - 6
     - OR3, NOR2, reason[2]
     - none
     - none
   * - 7
     - OR4, NOR2, reason[2]
     - AND3 (wants_bank)
     - none

The true opcode bits are inverters already on the SDFHx1 outputs (only QN).
The script finds all of this by query: it follows both trees from the enable
register, sorts each load by the port whose registers it reaches, and looks
for an inverter on each opcode register's output.

Per port the ECO builds ``halted`` (one NOR3 of the inverted halt net and the
true opcode bits, or a NAND2 "not a new order" and a NOR2 where a true bit is
missing), an OR2 for the port's own inverted enable, a NOR2 for its true
enable where the port reads it, and an OR2 on reason bit 0. Port 7 has no
true opcode bit, but its reason bit 0 leaves an inverter, so two OAI21 gates
of ~halt, "not a new order" and the true enable or ~bit0 give the inverted
enable and reason bit 0 directly, and an INV the true enable.

The register takes the spare flop nearest the enable register. Its next
state ``reset & (write ? data[1] : halt)`` is an AOI21 of the flop's QN, the
enable register's write select and an OAI21 of ``cf_wdata[1]``, the select
and the reset. The read-back is a NOR3 (halt, execute and control register)
and an OR2 ahead of ``u_bridge.core_read_data[1]``. A BUFx4 of the same group
drives the inverted halt to the eight ports.

A first version, with a three-gate write and five gates in port 7, took 38
gates. It was stopped in its detailed route and replaced by this one.

Cells used
----------

Distances are from the spare to the nearest other cell on each of its pins'
nets, as ``change.tcl`` prints them (``ECO SPARE`` lines).

.. list-table::
   :header-rows: 1

   * - Instance
     - Master
     - Group
     - Role
     - Distance per pin (um)
   * - spare_13_flop_0
     - SDFHx1
     - spare_13
     - control bit 1 (halt)
     - QN 0.7, D 1.0
   * - spare_13_oai21_9
     - OAI21x1
     - spare_13
     - halt write term
     - A1 72.8, A2 1.0, B 3.6, Y 1.0
   * - spare_13_aoi21_7
     - AOI21x1
     - spare_13
     - halt next state
     - A1 1.0, A2 1.0, B 1.0, Y 1.0
   * - spare_12_nor3_6
     - NOR3x1
     - spare_12
     - halt read term
     - A 32.4, B 27.7, C 29.1, Y 2.5
   * - spare_12_or2_12
     - OR2x2
     - spare_12
     - read data bit 1
     - A 40.0, B 2.5, Y 12.4
   * - spare_13_buf_16
     - BUFx4
     - spare_13
     - halt net driver
     - A 0.7, Y 2.6
   * - spare_07_or2_12
     - OR2x2
     - spare_07
     - port 0 reason bit 0
     - A 13.7, B 0.6, Y 13.9
   * - spare_18_or2_12
     - OR2x2
     - spare_18
     - port 0 disabled reject
     - A 27.1, B 27.1, Y 19.3
   * - spare_07_nor2_3
     - NOR2x1
     - spare_07
     - port 0 enable
     - A 27.1, B 0.6, Y 13.5
   * - spare_08_nor3_6
     - NOR3x1
     - spare_08
     - port 0 halted
     - A 3.1, B 48.6, C 56.6, Y 32.0
   * - spare_06_or2_12
     - OR2x2
     - spare_06
     - port 1 reason bit 0
     - A 27.6, B 27.5, Y 28.2
   * - spare_17_or2_12
     - OR2x2
     - spare_17
     - port 1 disabled reject
     - A 17.9, B 27.5, Y 30.7
   * - spare_18_nor3_6
     - NOR3x1
     - spare_18
     - port 1 halted
     - A 40.5, B 49.7, C 50.3, Y 32.8
   * - spare_08_or2_12
     - OR2x2
     - spare_08
     - port 2 reason bit 0
     - A 44.5, B 0.6, Y 44.3
   * - spare_19_or2_12
     - OR2x2
     - spare_19
     - port 2 disabled reject
     - A 32.7, B 27.1, Y 46.1
   * - spare_07_nand2_2
     - NAND2x1
     - spare_07
     - port 2 not a new order
     - A 18.5, B 11.0, Y 32.1
   * - spare_08_nor2_3
     - NOR2x1
     - spare_08
     - port 2 halted
     - A 3.1, B 32.1, Y 0.6
   * - spare_05_or2_12
     - OR2x2
     - spare_05
     - port 3 reason bit 0
     - A 23.5, B 2.8, Y 23.2
   * - spare_16_or2_12
     - OR2x2
     - spare_16
     - port 3 disabled reject
     - A 32.7, B 27.6, Y 20.6
   * - spare_06_nor2_3
     - NOR2x1
     - spare_06
     - port 3 enable
     - A 10.9, B 32.1, Y 15.3
   * - spare_05_nor3_6
     - NOR3x1
     - spare_05
     - port 3 halted
     - A 32.7, B 21.3, C 23.2, Y 2.8
   * - spare_15_or2_12
     - OR2x2
     - spare_15
     - port 4 reason bit 0
     - A 15.8, B 27.2, Y 13.9
   * - spare_04_or2_12
     - OR2x2
     - spare_04
     - port 4 disabled reject
     - A 0.5, B 0.5, Y 16.3
   * - spare_04_nor2_3
     - NOR2x1
     - spare_04
     - port 4 enable
     - A 0.5, B 0.5, Y 12.2
   * - spare_04_nor3_6
     - NOR3x1
     - spare_04
     - port 4 halted
     - A 32.4, B 16.6, C 17.4, Y 2.5
   * - spare_03_or2_12
     - OR2x2
     - spare_03
     - port 5 reason bit 0
     - A 12.2, B 0.5, Y 12.9
   * - spare_14_or2_12
     - OR2x2
     - spare_14
     - port 5 disabled reject
     - A 23.1, B 26.8, Y 16.3
   * - spare_03_nor2_3
     - NOR2x1
     - spare_03
     - port 5 enable
     - A 19.4, B 0.5, Y 9.6
   * - spare_03_nor3_6
     - NOR3x1
     - spare_03
     - port 5 halted
     - A 32.4, B 8.7, C 9.3, Y 3.4
   * - spare_13_or2_12
     - OR2x2
     - spare_13
     - port 6 reason bit 0
     - A 21.3, B 27.1, Y 20.8
   * - spare_02_or2_12
     - OR2x2
     - spare_02
     - port 6 disabled reject
     - A 16.0, B 0.6, Y 11.7
   * - spare_02_nand2_2
     - NAND2x1
     - spare_02
     - port 6 not a new order
     - A 6.3, B 6.3, Y 0.3
   * - spare_02_nor2_3
     - NOR2x1
     - spare_02
     - port 6 halted
     - A 1.3, B 0.3, Y 0.6
   * - spare_13_nand2_1
     - NAND2x1
     - spare_13
     - port 7 not a new order
     - A 19.2, B 16.7, Y 0.4
   * - spare_13_oai21_10
     - OAI21x1
     - spare_13
     - port 7 disabled reject
     - A1 2.6, A2 0.4, B 11.6, Y 0.9
   * - spare_02_oai21_10
     - OAI21x1
     - spare_02
     - port 7 reason bit 0
     - A1 1.3, A2 27.6, B 17.7, Y 18.9
   * - spare_13_inv_13
     - INVx1
     - spare_13
     - port 7 enable
     - A 0.9, Y 12.4

::

  ECO GATES 36
  ECO FLOPS 1
  eco: over the budget of 30 gates and one flop

.. list-table::
   :header-rows: 1

   * - Part
     - Gates
   * - halt net driver (BUFx4)
     - 1
   * - write and reset of the halt register
     - 2
   * - read-back
     - 2
   * - port 1
     - 3
   * - ports 0, 3, 4, 5 (true enable read too)
     - 16
   * - ports 2, 6 (a true opcode bit missing)
     - 8
   * - port 7 (both)
     - 4
   * - total, against 30
     - 36

Routing
-------

The script destroys the wiring of the 90 touched nets (the new nets, the
enable trees' nets, the loads' old nets and the tie nets of the groups drawn
from) and routes them with ``global_route -start_incremental`` / ``-end_incremental``
on M2 to M7. The halt net is joined in a second incremental round with the
signal layers set to M6 and M7, so that its guides run on M7 down the strip
and on M6 across it, with via stacks at the pins::

  eco: halt net guides by layer: M1 10 M2 10 M3 10 M4 10 M5 10 M6 15 M7 6

A detailed route of the whole top was tried first, as the base's
``flow/apc_top/eco.tcl`` does it. At 4 threads it reached 10% of its first
iteration after 15 min 31 s with 21 to 23 GB resident, which would have
taken hours and more memory than the machine had to spare, so it was
stopped. The router works on every net in that iteration, not only on the
touched ones.

``route.tcl`` therefore holds every net that keeps its wiring (33,527 nets):
its wire is copied to special wires and detached, and the base's patches
(39,907 DEF RECT shapes, read from ``build/flow/apc_top/6_final.def`` by
``eco/apc_top/def_patches.py``) are added. The router then takes all of them
as fixed shapes and routes only the 88 open nets. The first such run routed
cleanly but stopped with signal 11 in ``dbITerm::setAccessPoint`` while it
wrote its access points over those of the base's route; the base's access
points are now dropped before the route, and the router finds them again.
After the route the special wires go and each wire returns to its net::

  eco: 33527 nets held, 88 nets to route
  eco: 39907 patches held
  [INFO DRT-0199]   Number of violations = 177.     (first iteration)
  [INFO DRT-0199]   Number of violations = 3.
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 0.
  eco: 0 violations left by the detailed router
  eco: halt net wire length by layer (dbu): M6 60672 M2 252 M3 906 M4 636 M5 1152 M7 195200

The new wiring is 3,135 um with 2,462 vias. The halt net has 195 um on M7,
61 um on M6 and about 3 um below M6 at its pins. ``change.tcl`` took 1 min
31 s and 2.8 GB, ``route.tcl`` 24 min 39 s and 13.6 GB peak (most of it in
the router's iterations, which still visit the whole die).

The router's count covers the new wiring against the held shapes. Those
shapes are rebuilt from the wire encoding with the default width and half-
width end extensions, so a real DRC run on the GDS (not run here) is still
needed.

Timing
------

Extracted parasitics at both corners (``extract_parasitics`` with the
platform's rules, as the base's finish stage, one SPEF read for one corner a
session), the functional mode with the SDC's case analysis. The base is
top-route-4's database with its own ``6_final.spef``. Each row is the worst
slack through the pins that the change moved in that port: the loads of the
port's enable trees and its reason bit 0 register, so the same pins in both
databases. The figures are ps.

.. list-table::
   :header-rows: 1

   * - Paths
     - setup SS base
     - setup SS trial
     - hold SS trial
     - setup FF trial
     - hold FF base
     - hold FF trial
   * - port 0
     - 278.1
     - 93.7
     - 144.1
     - 561.8
     - 35.2
     - 64.6
   * - port 1
     - 270.9
     - 83.3
     - 184.3
     - 568.0
     - 49.8
     - 85.7
   * - port 2
     - 206.9
     - 88.1
     - 142.2
     - 577.2
     - 16.3
     - 66.2
   * - port 3
     - 278.8
     - 115.2
     - 149.5
     - 601.7
     - 37.4
     - 68.3
   * - port 4
     - 339.2
     - 181.6
     - 158.3
     - 639.9
     - 46.8
     - 70.3
   * - port 5
     - 360.1
     - 184.9
     - 158.4
     - 654.9
     - 52.6
     - 68.4
   * - port 6
     - 352.1
     - 151.8
     - 93.4
     - 638.1
     - 23.9
     - 36.2
   * - port 7
     - 349.0
     - 190.1
     - 81.1
     - 673.0
     - 12.7
     - 33.5
   * - read data bit 1
     - 238.6
     - 213.8
     - 97.9
     - 564.1
     - 103.7
     - 43.4
   * - from the halt register
     - 
     - 83.3
     - 87.4
     - 561.8
     - 
     - 37.4
   * - into the halt register
     - 
     - 554.6
     - 93.2
     - 844.9
     - 
     - 36.4
   * - whole top
     - 48.5
     - 46.9
     - 2.7
     - 350.9
     - 4.4
     - 4.4

Every changed path meets setup and hold at both corners. The worst is
83.3 ps at SS, from the halt register to the stage 0 clock gate of port 1
(``g_port[1].u_port.u_gate_skid.u_icg``), so the 80 ps reserve holds with
3 ps to spare. The base had 207 to 360 ps on the same pins, far more than
the planned 80 ps; the change spends 119 to 200 ps of it::

  spare_13_flop_0/QN   103.5   603.3   clock network delay 499.8 at launch
  spare_13_buf_16/Y     83.5   686.8   49.0 fF, 169 ps slew
  spare_18_nor3_6/Y    194.0   880.8   11.9 fF, 164 ps slew
  spare_17_or2_12/Y     78.5   959.3
  _32919_/Y (OR3)       99.3  1058.6   wants_bank, then the stall chain
  ...                         1377.5   ICG enable, required 1460.8
  slack 83.3 (MET)

Three things set this path. Because ``wants_bank`` reads the disabled term,
the halt enters the port's stall chain (``s2_go``) down to the stage 0 clock
gates, not only the reject registers. The spare flop's clock leaf arrives at
499.8 ps against 356.2 ps at the port's clock gate, 144 ps later. And the
NOR3x1 of port 1 drives 33 um of wire to its OR2 gates (194 ps).

Timing with wires estimated from placement (``ECO_SPEF=placement``) was run
first for both databases. It put the same path at -152.1 ps, because the
estimate gives the 270 um halt net the lower layers' resistance; those
figures are not used.

Equivalence and frozen layout
-----------------------------

``signoff run signoff/apc_top.toml -D variant=b --only equiv`` compares the
netlist of ``build/eco/apc_top/6_final.odb`` with the synthesis of the
patched RTL. On the routed database of ``route.tcl``::

  PASS  equiv        6 of 6 items passed, 103 s
  ports pass the same port bits as the synthesised netlist
  outputs pass 313 of 313 outputs proved equal to the synthesised netlist
  registers pass 5325 of 5325 registers' next states proved equal to the synthesised netlist
  clocks pass 5287 of 5287 registers' clocks and edges proved equal to the synthesised netlist
  resets pass 5287 of 5287 registers' resets and sets proved equal to the synthesised netlist
  macros pass 2172 of 2172 macro inputs proved equal to the synthesised netlist
  note: compared only with scan_en = 0, test_mode = 0
  SIGNOFF PARTIAL apc_top-b (not signed off): 1 passed; not run: lock, design, ...

It passed the same way (82 s) on the connected database before the detailed
route. The check was also pointed once at the unchanged base database, which
must fail, and did: 2,369 registers differ (the stall chain through
``wants_bank``) and ``u_bridge.halt`` has no partner. The halt register is
matched to ``spare_13_flop_0`` although the names differ.

``--only frozen`` compares the routed database with top-route-4's. Its first
run listed every metal and via layer under ``layers``, which names layers to
keep unchanged, so it failed on the new wiring (M1 85 changes down to M7 1,
all on the rerouted nets). The list is gone from ``signoff/apc_top.b.toml``.
The kinds that it kept passed with no change::

  ports, clock_tree, placement, base_layers, pins, pin_order, outline: pass, 0 changes
  cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 91

Run again without it::

  PASS  frozen       7 of 7 items passed, 255 s

What the base must change
-------------------------

With the spare mix and the netlist of top-route-4 the change needs 36 gates.
Two changes to the base bring it to 29, within the budget, with 3 gates in
every port, 1 buffer, 2 gates for the write and 2 for the read-back:

- A disabled term of its own in each port, apart from ``wants_bank``.
  Synthesis merged the enable bit into ``wants_bank`` and the accept terms,
  and in ports 0, 3, 4, 5 and 7 it reads the true enable there while the
  reason bits read the inverted one, so each of those ports needs a fourth
  gate. The base should keep ``disabled_reject``, and the local reject built
  from it, as a cut point in synthesis that only the reject registers and
  ``rq_valid`` read, while ``wants_bank`` keeps reading ``enable``. One OR2
  a port then adds the halt. This also keeps the halt off the stall chain
  (see the timing section), and the B revision's ``wants_bank`` stays as in
  the base, so that a halted order waits for a credit like an oversize one.
  Alone this gives 32 gates.
- A true opcode at stage 2 in every port. Ports 2, 6 and 7 have only the
  SDFHx1's inverted output for one or both opcode bits, so ``halted`` takes a
  NAND2 and a NOR2 instead of one NOR3. The base should keep the stage 2
  opcode bits as true nets, or the west-strip groups should hold an AND3 and
  the halt net carry the true halt. Alone this gives 34 gates.

The spare mix is short of OR2 gates for this change. It uses 17 OR2 gates
(two a port and one for the read-back), and each group holds one. The stage 2
logic of ports 0, 1 and 2 sits together near y = 237 um, so ports 1 and 2
drew theirs from 28 to 46 um away. Two OR2 gates in each west-strip group
would keep every gate within one group's pitch.

The reserve held by 3 ps only. Besides the separate disabled term above,
the spare flops next to the bridge should hang on a clock leaf near the
ports' own arrival; this one is clocked 144 ps later than port 1's stage 0
clock gate.

Not run
-------

- The testbench in ``tb/`` on the B revision, and every sign-off check of
  variant b but ``equiv`` and ``frozen``: no DRC, LVS, antenna, routing or
  timing check of sign-off itself. The timing above is this trial's own
  script.
- A layer-by-layer comparison of the GDS files. ``frozen`` compared the
  databases (cells, placement and base layers unchanged); the GDS itself was
  streamed but not compared.
- The bank's change 1 is not in this database: the top's B variant reads the
  base bank's views and GDS.
- ``doc/interface.rst`` still calls code 13 and control bit 1 reserved; it is
  not part of this trial.

Run times at 4 threads: synthesis 2 min 8 s, ``change.tcl`` 1 min 31 s
(2.8 GB), ``route.tcl`` 24 min 39 s (13.6 GB), extraction 1 min 25 s, each
timing session about 1 min, ``equiv`` 103 s, ``frozen`` 255 s.

After this trial
----------------

The base was changed as the last section asks, in the direction it names:
each port's disabled reject now comes from an inverter of its own that
carries every use of the enable bit, and every top spare group holds an AND3
and a second OR2 (``runs/base_change_halt.rst``, commit fc412f7). On the
placed changed base the change takes 30 gates and one flop. In that base
``wants_bank`` reads the disabled reject, so the halt enters the stall chain
as it does in this trial, where that path kept 83.3 ps at SS against the
80 ps reserve; its timing on the routed changed base is not known yet. The
RTL patch of this trial, ``eco/apc_top/rtl.patch``, is written against the
frozen RTL and does not apply to the changed base.

