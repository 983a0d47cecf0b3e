# Aldan-APC

Aldan-APC is the cross-venue aggregate position checker of a broker risk
gateway. Eight exchange venues send parsed order events (new order, cancel,
fill). Each event is mapped to its underlying, scaled, and checked by one of
four banks against the account's long and short limits, and an accepted
event is booked in the same step. The top level, `apc_top`, holds the eight
venue ports, the request and response crossbars, the AXI4-Lite configuration
slave and four instances of the hardened partition `apc_bank`. The target is
ASAP7 at 850 MHz.

![Routed apc_bank](runs/apc_bank_routed.png)

The design is not signed off. The bank is routed, and its second whole
sign-off run ends OPEN on its unrecorded figures alone. The top is
placed and globally routed. The open items are listed below.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| clk_core setup | 850 MHz (1176 ps) at SS | bank at sign-off +59.6 ps; top after global route -1.8 ps | bank-route-2, top-route-2 |
| Hold | no violation at FF | bank at sign-off +5.1 ps; top after global route -0.4 ps | bank-route-2, top-route-2 |
| Bank routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass | bank-route-2 |
| Bank static IR drop | at most 1% | 0.62% at 42.7 mW | bank-route-2 |
| Sustained throughput | at least 3.96 events per cycle | 3.999 (evenly spread traffic), 3.842 with random bank choice | bench `+test=workload`, f3e277b |
| Event-to-verdict latency | at most 13 cycles | 10 | bench `+test=latency`, f3e277b |
| One venue per bank | 4.0 events per cycle | 4.000 | bench `+test=banked`, f3e277b |
| Bank size | about 24,000 cells (estimate) | 15,678 at synthesis, 16,659 placed | bank-synth-1, bank-place-1 |
| Bank utilization | 54% at start | 53.2% at floorplan, 54.5% placed | bank-place-1 |
| SLVT share | at most 32% of cells | 0.4% (bank), 7.5% (top) | bank-place-1, top-place-1 |
| Spares | at least 2% of cell area, every cell within 25 um | bank 2.34%, farthest cell 14.3 um; top 2.5%, 21.4 um | bank-place-1, top-place-1 |
| Top size | about 18,000 cells of its own (estimate) | 22,813 at synthesis, 25,876 placed | top-place-1 |
| Top outline | 1.6 tall to 1 wide, 52% | 225.1 x 360.7 um (1.61), 52.6% placed | top-place-1 |
| Keep-out | 30 x 30 um northeast, no cells, no routing below M5 | no rows or cells, M1 to M4 obstructed | top-place-1 |
| Bank channels | at most 10 um | 5.04 um | top-place-1 |
| Static IR drop at the top | at most 2% | not measured | |

## Open items

- The bank's second whole sign-off run (bank-route-2) ends OPEN: every
  check passes but `record`, since no row of `runs/signoff.csv` has been
  recorded yet. Its spares came out at 1.94% of the routed cell area, under
  the 2% target, because the clock tree and hold buffers grew the cells by a
  quarter. The top's spare script still names its tie nets like their cells,
  which the bank's first run showed makes the routed netlist unreadable.
- The top is globally routed with the bank's views (top-route-2) and misses
  setup by 1.8 ps, hold by 0.4 ps and the port-register window by 0.8 ps.
  The tree balances the bank clock pins badly (registers at a 691 ps mean
  against 195 to 276 ps bank insertion). No detailed route, GDS, IR drop or
  whole sign-off run exists at the top, and `make signoff` is not written.
- Flat timing meets setup and misses hold on the placed levels (before hold
  repair); it has not been run on routed levels with SPEF.
- With the bank of each event drawn at random, the block sustains 3.84
  events a cycle at depth 6 (head-of-line blocking at the ports). The
  specification's 3.96 is met for evenly spread traffic only.
- Mutants left alive by the bench (top level, 27 of 30 and 18 of 20 caught,
  CI run on commit 72bcef2): a regfile read enable held high, which only
  costs power; bit 18 of a reject counter, which no short run reaches; a
  malformed event that waits for a bank credit, which shows only when that
  bank has just run out of credits; a config command flag and the clear's
  drain term, which no run has yet made visible at the ports.
- The B stepping ECOs and the four-state check on netlists are not written
  yet. The scan shift simulation has run on the placed levels only.
- The flow's make rules follow file dates, not contents.

## RTL freeze

The RTL is frozen at commit dcd35c3, which both levels' layouts were built
from. From here on, an RTL change needs a reason from a report, a review or a
failing test, named in its commit.

## Using the repository

The test command, which CI runs, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both
levels, the bank flow through global placement, an early sign-off run
(`--early`) on the placed bank and on the top's synthesized netlist, and the
project's own checks with their self-tests: the floorplan and scan targets,
the separation of the booking selects, and the four-state reset simulation.
It ends with a count of passed and failed steps. Other targets:

| Target | What it does |
|---|---|
| `make signoff` | both levels from the committed files to GDS, the sign-off command on each, and the own checks on the final databases |
| `make bank-place`, `bank-route`, `bank-final`, `bank-views` | `apc_bank` from ORFS synthesis through our own stages to GDS and its views for the top |
| `make top-place`, `top-route-global`, `top-route` | `apc_top` with the bank as a macro |
| `make function` | the function checks of both levels |
| `make check-floorplan`, `check-book-selects`, `check-reset-xcheck` | own checks on the placed bank and the RTL |
| `make check-floorplan-final`, `check-reset-xcheck-netlist` | the floorplan and target checks on both routed levels, and the four-state reset check on their netlists |
| `make check-scan-shift`, `check-flat-timing` | scan shift through every chain and flat timing, on the levels' databases |
| `make model` | the protocol models, outside CI |

Build products go to `build/`. Every result is rebuilt from the committed
files.

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog and KLayout. `make model`
also needs rumur (Debian package `rumur`) and a C compiler.

## Documents

- `doc/specification.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports, formats, registers and ordering rules
- `doc/integration.rst`: notes for chip integration
- `doc/design_review.rst`: review cases and what covers them
- `runs/runs.rst`: the table of runs, with a record for each run that decided something
