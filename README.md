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

The design is not signed off. No level has a routed database or a whole
sign-off run yet, and the open items are listed in `signoff/pending` and
below.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| clk_core | 850 MHz (1176 ps) at SS | bank placed: +88 ps setup slack, ideal clocks | bank-place-1, e2ed836 |
| Sustained throughput | at least 3.96 events per cycle | 3.999 (evenly spread traffic), 3.842 with random bank choice | bench `+test=workload`, f3e277b |
| Event-to-verdict latency | at most 13 cycles | 10 | bench `+test=latency`, f3e277b |
| One venue per bank | 4.0 events per cycle | 4.000 | bench `+test=banked`, f3e277b |
| Bank size | about 24,000 cells (estimate) | 15,678 at synthesis, 16,659 placed | bank-synth-1, bank-place-1 |
| Bank utilization | 54% at start | 53.2% at floorplan, 54.5% placed | bank-place-1 |
| SLVT share | at most 32% of cells | 0.4% (bank) | bank-place-1 |
| Spares | at least 2% of cell area, every cell within 25 um | 2.34%, farthest cell 14.3 um (bank) | bank-place-1 |
| Top level | placed at 1176 ps | not yet placed | |
| Static IR drop | 3% (2% top, 1% bank) | not measured | |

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
also needs rumur, which `model/Makefile` installs from Debian when missing.

## Documents

- `doc/specification.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports, formats, registers and ordering rules
- `doc/integration.rst`: notes for chip integration
- `doc/design_review.rst`: review cases and what covers them
- `runs/runs.rst`: the table of runs, with a record for each run that decided something
