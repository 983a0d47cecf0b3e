900 MHz trials
==============

Trial-900-1 is the first build of both levels with the flow closing at
1111 ps (commit 54030f0: the grade's SDCs, the flow's constraints and
``ABC_CLOCK_PERIOD_IN_PS`` at 1111; every stage script as in release 1.1).
The bank ran from synthesis to its final database and views, and the top
from synthesis to global route on those views, in the working build
folder. The flow files did not change between 54030f0 and 767a368, the
commit of clean-17. Figures are at SS with the 5% derate unless named.

Bank
----

The bank closed at 1111 ps with the flow of release 1.1. Repair reached
the 80 ps margin at every stage, and the post-route repair left 91.0 ps on
the extracted wires.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Notes
   * - placement
     - +83.9 ps
     - 0.0 ps (not repaired here)
     -
   * - clock tree, after repair
     - +81.1 ps
     - +12.2 ps
     - -106.7 ps before repair, 94 cells resized (85 of them threshold
       voltage), 57 buffers
   * - global route
     - +60.8 ps
     - +11.1 ps
     - no overflow, 27.1% of routing resources; the legalization after the
       repair took setup from +80.1 to +60.8 ps on the estimate
   * - routed, after the post-route repair
     - +91.0 ps
     - +10.4 ps
     - extracted; 0 router violations

The sign-off command on that database, without ``--record``, passed 28
checks in both ``apc_bank_900-base`` and ``apc_bank-base`` and failed only
``record`` (``runs/signoff.csv`` had no row for them yet): setup
+91.0 ps at 900 MHz and +156.0 ps at 850 MHz, hold +10.4 ps, power
44.179 mW at 900 MHz and 42.689 mW at 850 MHz. The floorplan check counted
306 SLVT cells of 18,864 (1.6%). The reserve check gave the booking selects
91.3 to 98.7 ps at 900 MHz and 156.3 to 163.7 ps at 850 MHz.

``make bank-path-classes`` on the routed bank (extracted):

.. code-block:: text

   bank loop           slack  91.0 ps  clock 285.9 to 243.9 ps  cells 800.4 ps  wires 62.9 ps  select_read -> result_record[60]/D
   queues and arbiter  slack 109.9 ps  clock 325.5 to 182.2 ps  cells 657.3 ps  wires 17.0 ps  g_ingress[0].count[0] -> g_ingress[4] entry gate ENA
   config path         slack 262.0 ps  clock 302.0 to 258.0 ps  cells 348.0 ps  wires  3.4 ps  cf_addr[10] -> u_config.command_account[2]/D
   port inputs         slack 100.5 ps  clock 302.0 to 156.4 ps  cells 336.9 ps  wires 32.6 ps  rst_core_n -> u_counters.g_counter[5] gate ENA
   port outputs        slack 456.3 ps  clock 324.7 to 302.0 ps  cells  91.7 ps  wires  2.7 ps  u_config.cf_ack -> cf_ack

The loop is limited by cell delay: 800 ps of cells against 63 ps of wire,
with the result register clocked 42 ps ahead of the select register. The
queue and port-input classes end on clock gate enables, whose clock pins
sit 140 to 150 ps ahead of the registers; both keep over 80 ps.

Top
---

At global route the top kept +4.0 ps of setup on the estimate after repair
(10 ps margin) and +11.7 ps of hold, with no overflow (12.4% of routing
resources). The clock tree stage read -113.4 ps before its repair and
+6.6 ps after it.

``make top-path-classes`` on the global route database (placement
estimate, which reads up to 7 ps better than global route on the top's own
paths):

.. code-block:: text

   venue inputs              slack  23.3 ps  clock 517.3 to 472.2 ps  cells 447.0 ps  wires  11.6 ps  ev_data[366] -> port 5 main_order[39]/D
   map SRAM lookup           slack  35.0 ps  clock 582.3 to 453.4 ps  cells 676.3 ps  wires   9.5 ps  SRAM 239.8 ps  port 7 rd_out[0] -> s2_lookup[17]/D
   request crossbar, bank 0  slack 410.3 ps  clock 516.0 to 252.3 ps  cells 153.2 ps  wires  30.9 ps  port 1 rq_valid[0] -> u_bank0/rq_valid[1]
   request crossbar, bank 3  slack 313.7 ps  clock 545.4 to 233.6 ps  cells 196.5 ps  wires  89.1 ps  port 1 rq_data[38] -> u_bank3/rq_data[86]
   bank outputs              slack  29.0 ps  clock 268.2 to 383.7 ps  cells 573.8 ps  wires  66.5 ps  bank 454.2 ps  u_bank3/cr_pop[0] -> port 0 skid gate ENA
   verdict outputs           slack  19.9 ps                          cells 412.0 ps  wires  82.1 ps  u_reset_core.sample[1] -> ev_ready[0]
   config bus to the banks   slack  45.2 ps  clock 532.4 to 233.6 ps  cells 517.7 ps  wires 163.4 ps  u_bridge.address[10] -> u_bank3/cf_addr[8]
   clk_cfg and AXI           slack 521.1 ps                          cells 213.4 ps  wires  39.1 ps  u_bridge.core_ack -> AXI read data gate ENA
   bank reset                slack  33.1 ps                          cells 242.2 ps  wires 150.9 ps  u_reset_core.sample[1] -> u_bank3/rst_core_n

What limits each class:

* Venue inputs: hold cells. Two HB4 cells take 216 ps at SS of the path's
  447 ps, and the main register is clocked 45 ps ahead of the mean that
  the input delay counts from. The hold repair needs about 60 ps at FF on
  every venue input (design review G2), and an HB4 on these nets costs
  107 to 109 ps at SS, not the 67 ps of the repair margins' estimate.
* Map SRAM lookup: the SRAM's derated read (240 ps) and the scaling logic
  behind it, with the next stage's register 129 ps ahead of the SRAM's clock
  pin.
* Request crossbar: not tight. Bank 3, the farthest, keeps 314 ps with
  89 ps of wire.
* Bank outputs: the credit logic. A bank's ``cr_pop`` arrives 454 ps after
  the bank's clock pin (the bank's own insertion and its output register)
  and takes 574 ps of cells to port 0's skid clock gate.
* Verdict outputs and the bank reset: the reset synchronizer's output fans
  out across the die to every ready gate and bank, 151 ps of it wire.
* Config bus: 163 ps of wire from the bridge to bank 3.

No class needed an RTL change or a change of the flow beyond the grade: the
repairs of release 1.1's flow (threshold voltage first, then sizing and
buffering) closed the estimate at both levels. Detailed routing of the top
and the sign-off at both grades are left to clean-17, which runs the same
flow from a fresh clone.

Flat timing of release 1.1 at 1111 ps
-------------------------------------

Flat timing across both levels on clean-16's databases (release 1.1) under
the 900 MHz constraints (``FLAT_MODES=900_func``) read -53.1 ps at SS,
on ``ev_data[301]`` into port 4's ``main_order[39]``, and -38.0 ps from
the top's reset synchronizer into bank 0's counter clock gates (design
review G1); hold passed (+6.8 ps at FF). Release 1.1's layout therefore
does not serve the 900 MHz grade, as expected.

Trial-900-2: margin on paths into the banks
-------------------------------------------

Clean-17's flat timing at 1111 ps failed on two paths into bank 0 that the
top's own sign-off passes through the bank's view (design review G1):

.. code-block:: text

   scan_in[5] -> u_bank0/u_config.staging[28]/SI        -29.1 ps  (port buffer, three wire buffers, 212 ps; the bank's HB4 at the pin 116 ps)
   u_bridge.address[10] -> u_bank0/u_config.command_account[3]/D   -4.4 ps

The top's clock tree, global route and post-route repair stages now add
40 ps of setup uncertainty at the banks' clock pins
(``flow/apc_top/bank_margin.tcl``). Trial-900-2 ran the top's clock tree and
global route stages again on trial-900-1's placement in the working build
folder. The clock tree stage read -153.4 ps before its repair (against
-113.4 ps), and at global route the worst setup was +10.3 ps on the estimate
(``scan_out[4]``), with no overflow. The paths into the banks kept their
40 ps and more: ``u_bank3/cf_addr[9]`` +10.6 ps and ``u_bank0/scan_in[1]``
+12.8 ps over it. The hold repair at the clock tree stage inserted 13 delay
cells against 11. Detailed routing and flat timing of this change were not
run in this session.
