# Aldan-APC

Aldan-APC is the cross-venue aggregate position checker of a broker risk
gateway. Eight exchange venues send parsed order events (new order, cancel,
fill). Each event is mapped to its underlying, scaled, and checked by one of
four banks against the account's long and short limits, and an accepted
event is booked in the same step. The top level, `apc_top`, holds the eight
venue ports, the request and response crossbars, the AXI4-Lite configuration
slave and four instances of the hardened partition `apc_bank`. The target is
ASAP7 at 850 MHz.

![Placed apc_bank](runs/apc_bank_placed.png)

The design is not signed off. Both levels are placed at full size, but no
level has a routed database or a whole sign-off run yet. The open items are
listed in `signoff/pending` and below.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| clk_core | 850 MHz (1176 ps) at SS | placed, ideal clocks: bank +88 ps, top +124 ps setup slack | bank-place-1 (e2ed836), top-place-1 (45a7f82) |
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
| Static IR drop | 3% (2% top, 1% bank) | not measured | |

## Open items

- Neither level is routed at its last commit, and no whole `signoff run` has
  been made at either level. Clock trees, routing, GDS, the bank's views for
  the top, IR drop, DRC and LVS are the next work.
- With the bank of each event drawn at random, the block sustains 3.84
  events a cycle at depth 6 (head-of-line blocking at the ports). The
  specification's 3.96 is met for evenly spread traffic only.
- Mutants left alive by the bench (top level, 27 of 30 and 17 of 20 caught):
  a regfile read enable held high, which only costs power; bit 18 of a
  reject counter, which no short run reaches; a malformed event that waits
  for a bank credit, which shows only when that bank has just run out of
  credits; a config command flag, the clear's drain term and the staging
  register's clock gate under reset. A check that the staging register reads
  zero after a core reset was added after that mutant run, which has not been
  repeated since.
- The B stepping ECOs, flat timing across the hierarchy, the scan shift
  simulation and the four-state check on netlists are not written yet.
- The flow's make rules follow file dates, not contents.

## Using the repository

The test command, which CI runs, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the
bank flow through global placement, an early sign-off run (`--early`) on the
placed bank and on the top's synthesized netlist, and the floorplan and scan
target check with its self-test. Other targets:

| Target | What it does |
|---|---|
| `make bank-place` | `apc_bank` from ORFS synthesis through our own stages to detailed placement |
| `make top-place` | `apc_top` with the bank as a macro, to detailed placement |
| `make function` | the function checks of both levels |
| `make check-floorplan` | the floorplan and scan target check on the placed bank |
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
