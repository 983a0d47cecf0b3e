B stepping change 1 on the bank, trial on bank-route-3
======================================================

Change 1 clamps the open quantity at zero: a cancel or fill larger than the
open quantity of its side is accepted, a fill books its position, and the open
field is written as zero with both booking selects low. It was tried as a
metal-only script on a copy of the routed database of run bank-route-3
(``build/flow/apc_bank/6_final.odb`` and its SPEF, copied into
``build/eco/apc_bank``). The netlist change and its equivalence proof are
done. Detailed routing did not finish, so there is no routed database, GDS,
extracted timing or router DRC count for the trial yet.

What was run
------------

.. code-block:: sh

   eco/apc_bank/synth.sh                      # patched copy, base ORFS settings, 1 min
   iverilog -g2012 ... eco/apc_bank/check_tb.sv   # B and frozen RTL, 46 s each
   BANK_DIR=build/eco/apc_bank BANK_VARS=build/eco/apc_bank/orfs/objects/asap7/apc_bank/base/vars.tcl \
     BANK_SDC=constraints/apc_bank_func.sdc \
     openroad -exit -no_init -threads 4 eco/apc_bank/change.tcl   # 88 min, stopped by DRT-1231
   signoff run signoff/apc_bank.toml -D variant=b --only equiv --out build/eco/apc_bank/signoff_equiv

``eco/apc_bank/trial.sh`` runs the whole sequence, including timing on both
databases at each corner (``eco/apc_bank/timing.tcl``, one corner a session).
Logs are in ``build/eco/apc_bank/logs``.

RTL
---

``eco/apc_bank/rtl.patch`` changes only ``rtl/apc_bank_check.sv``. The change
term no longer needs the open-quantity carry, the underflow reason (4) is no
longer produced, and the old-value select of each side follows the B accept
term. The new-value select keeps the base's term, which includes the carry,
so a clamp leaves both selects low. The patched RTL synthesized with the
base's configuration to 4,065 um2 (base 4,078 um2).

``eco/apc_bank/check_tb.sv`` drives ``apc_bank_check`` with 200,000 random
events against a model written from the B behaviour. Quantities are drawn
near the open fields and the ends of their ranges::

  reasons: none 127950, long 16038, short 15483, open overflow 25791, open underflow 0, position overflow 14738; clamps 48820
  PASS check_tb: 200000 events

The same bench on the frozen RTL fails with 55,420 mismatches (accepted 0,
reason 4 where B accepts), so it can see the change. The project's testbench
was not run on the B revision, because its reference model still expects
reason 4. That work comes with the B testbench.

Cells used
----------

The base netlist already holds every term the change needs, so two spare
gates are enough. The accept term is an AO32 of the new-order clear term and
the change term, and a NAND2 of the fill and the position overflow exists
for reason bit 0. The script finds each net by tracing from the select nets
``u_check.select_*`` and the result registers, and picks the free spares of
the right type nearest to the cells they join.

.. list-table::
   :header-rows: 1

   * - Instance
     - Master
     - Group
     - Function
     - Distance to the cells it joins (um, centre to centre)
   * - ``spare_21_and2_11``
     - AND2x2_ASAP7_75t_L
     - spare_21
     - change and fill without overflow
     - ``_25550_`` 4.0, ``_15668_`` 2.4, ``spare_21_or2_12`` 0.8
   * - ``spare_21_or2_12``
     - OR2x2_ASAP7_75t_L
     - spare_21
     - B accept term
     - ``_25552_`` 1.7, ``spare_21_and2_11`` 0.8, ``place5207`` 4.1, ``place5206`` 4.0, ``_25952_`` 8.9

The script prints ``ECO GATES 2`` and ``ECO FLOPS 0``, against 30 gates and
one flop. The plan counted six to eight gates. The rest of the change is
reconnection of existing cells:

* The B accept term drives both old-value selects (``_25952_/B`` directly,
  ``_25946_`` through ``place5207``), ``result_accepted`` and ``result_write``
  (through ``place5206``). The new-value selects keep the base's accept term.
* Reason bit 2 reads the NAND of fill and overflow (``place5208/A``) in place
  of the base's change term.
* The four gates that book the position (``_15497_``, ``_15521_``,
  ``_15627_``, ``_25947_``) have their borrow pin tied to ``spare_21_low``,
  so only the position overflow holds a fill back.
* Reason bit 0 (``_15897_/A1``) takes the new-order flag in place of the
  borrow.

The borrow net ``_12384_`` and the 20-bit bus keep their loads. The nine
touched nets are ``spare_21_low``, ``_11362_``, ``_12603_``,
``eco_change_accepted``, ``_11364_``, ``eco_accepted``, ``_11363_``,
``net5217`` and ``net5218``. ``net5217`` is left with its buffer and no reader.

Equivalence
-----------

The first proof failed on one register::

  FAIL  equiv        5 of 6 items passed, 46 s
          fail registers: 1 of 4108 registers' next states differ from the synthesised netlist: result_reason[0]

With the borrow pin of reason bit 0 tied low, a state with both the
new-order and the fill flag set gave a different bit 0. The opcode decode
never makes that state, but the proof compares every state. The pin now takes
the new-order flag, which matches in every state without a gate::

  PASS  equiv        6 of 6 items passed, 34 s
  ports 69 of 69 outputs, 4108 of 4108 registers' next states, 4052 clocks, 4052 resets,
  670 of 670 macro inputs proved equal to the synthesised netlist

Both runs read the reconnected database before detailed routing
(``build/eco/apc_bank/eco_unrouted.odb``, made by ``change.tcl`` up to the
incremental global route). For these runs ``files.odb`` in
``signoff/apc_bank.b.toml`` named that database, and was set back to
``6_final.odb`` afterwards. Routing does not change the netlist, but the
proof has to be run again on the routed database.

Routing
-------

``detailed_route`` did not route only the nine touched nets. It routed the
whole block again from the guides and ended the first iteration at 607
violations (228 metal spacing on M1, 364 on M2). The second iteration left
591, and the third stopped after 88 minutes with::

  [ERROR DRT-1231] Pin g_ingress\[5\].u_ingress.g_entry\[2\].stored\[18\]$_DFF_P_/SE does not have access point

That pin is on the scan enable net, which the change does not touch. No
router DRC count, routed database, GDS, netlist from the routed database or
SPEF was produced. Two steps were not tried for lack of time. The first is to
destroy the wires of the nets that DRT-1231 names and route again. The
second is to start from the base's database before fill (``5_route.odb``),
because the violations may come from the fill cells placed after routing.
The router's violations were not looked at one by one.

Timing
------

Timing with extracted parasitics was not run, because there is no routed
trial database. As an estimate only, both databases were timed at SS with
wire parasitics estimated from placement (``estimate_parasitics -placement``),
each in its own session:

.. list-table::
   :header-rows: 1

   * - Setup slack at SS, placement estimate (ps)
     - base
     - trial
   * - through the old-value selects
     - 107.9
     - 67.3
   * - through the new-value selects
     - 111.6
     - 123.7
   * - to ``result_accepted`` and ``result_write``
     - 211.6
     - 169.1
   * - to reason bits 0 and 2
     - 162.4
     - 144.9
   * - to the position field
     - 122.0
     - 122.0

On extracted parasitics the base has 88.9 ps on the select path (finish
stage of bank-route-3), and it kept the 80 ps reserve. The OR2 cost about
40 ps in the estimate, so about 48 ps would be left on extracted wires. That
figure is unverified. The reserve was planned for one gate and 25 um of wire,
and this change has one gate and under 9 um. Hold at FF was not run.

If the margin is needed, the OR2 can drive ``_25946_/B`` directly and bypass
``place5207``, which takes 34.7 ps on the base's select path.

Not done
--------

* Detailed routing, router DRC count, GDS and the netlist written from the
  routed database are missing (DRT-1231, see above).
* There is no setup or hold on extracted parasitics at SS or FF, for the base
  or for the trial.
* ``scripts/check_book_selects.tcl`` was not run on the trial database.
* The frozen check and the rest of the B sign-off were not run.
* The project's testbench was not run on the B revision.
