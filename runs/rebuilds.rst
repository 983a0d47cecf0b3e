Rebuilds that follow content
============================

Each flow stage depends on a stamp of its inputs' content
(``flow/stamps.mk``, ``scripts/stamp.sh``), not on their dates. This note
shows both cases on a clean clone of commit 897dc0e in which CI had just
built the bank through global placement (``make ci``, 13 passed).

A touched input reruns nothing. Every RTL file, script, constraint and the
bank's configuration were touched, and the stage made again::

  touch rtl/*.sv flow/*.tcl flow/apc_bank/* constraints/*.sdc scripts/stamp.sh
  make bank-place-global

Make ran only the four stamp commands (synthesis, floorplan, power grid,
global placement); no stamp changed and no stage ran. CI repeats this check
on every run (step ``rebuild_after_touch``), and fails if a stage or
synthesis starts.

A changed input reruns its stage and every stage after it, and nothing
before it. One comment line was added to the bank's power grid script::

  echo "# content change for the rebuild note" >> flow/pdn.tcl
  make bank-place-global

Make printed::

  stamp.sh: build/stamps/bank_pdn.sum changed
  stamp.sh: build/stamps/bank_place_global.sum changed

and ran ``flow/pdn.tcl`` and ``flow/place_global.tcl``. Synthesis and the
floorplan did not run, since their stamps were unchanged.

A build folder kept from an earlier checkout therefore reruns only the
stages whose inputs differ in content. A database deleted by hand is built
again, but the stages after it are not, since their stamps do not change.
That relies on each stage giving the same database from the same inputs at
its pinned thread count; the clean build clean-3 repeated bank-route-3's
detailed-route violation counts iteration by iteration, which agrees with
it, but no database was compared byte for byte.
