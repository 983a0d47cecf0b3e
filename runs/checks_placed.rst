Scan shift and flat timing on the placed levels
===============================================

Both own checks were run on the placed databases of runs bank-place-1 and
top-place-1 (scripts as of the commit that adds them), before any clock tree
or routing.

Scan shift
----------

``make check-scan-shift`` writes each level's netlist, traces every chain in
it and shifts a pattern of twice the longest chain plus 64 cycles through all
chains at once in Verilator, with both clocks at 10 ns, ``scan_en`` and
``test_mode`` high and both resets inactive. Every chain shifted with exactly
its traced length and polarity, and no chain crosses a clock domain.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Clock
     - Flops each
     - Output
   * - apc_bank
     - 0 to 3
     - clk_core
     - 1,027
     - inverted
   * - apc_top
     - 0
     - clk_cfg
     - 110
     - not inverted
   * - apc_top
     - 1 to 3
     - clk_core
     - 1,788, 1,788, 1,786
     - not inverted
   * - apc_top
     - 4 to 19
     - clk_core
     - 1,027 (through the banks)
     - inverted

Only the four ``DFFASRHQNx1`` ready-enable flops are off the chains. With
one scan input of bank chain 2 left open, the check reported the broken
trace and no pattern at ``scan_out[2]``, and still passed the other chains.

The kit's flop models update at once under Verilator, so a chain copied a
value through two flops in one edge. The check therefore rewrites the flop
and latch primitives as clocked blocks in its build copy of the models.

Flat timing
-----------

``make check-flat-timing`` links the top netlist with the bank netlist in all
four bank instances and times both modes at both corners in sta. On the
placed databases it ran with ideal clocks and no parasitics, and said so:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS / TNS (ps)
     - Hold WNS / TNS (ps)
   * - func
     - slow
     - 170.7 / 0
     - -12.0 / -3106.0
   * - func
     - fast
     - 510.1 / 0
     - -16.5 / -6034.7
   * - shift
     - slow
     - 1790.2 / 0
     - -12.0 / -3106.0
   * - shift
     - fast
     - 1892.8 / 0
     - -16.5 / -6034.3

The check fails on hold, as expected before hold repair: 437 input-port-to-D
paths at the top (0 ps minimum input delay against 8 ps of uncertainty), about
360 memory input pins at both levels and 6 ports to scan inputs. No path
between two flops misses hold, and no cell is unlinked or endpoint
unconstrained. With a bank netlist under the wrong module name, the check
reported four unlinked bank instances and failed, and with
``FLAT_SPEF=required`` and no SPEF files it failed on the missing files.
