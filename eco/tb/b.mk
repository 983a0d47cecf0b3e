# B STEPPING BENCH
# The B revision's RTL and testbench are the frozen rtl/ and tb/ with the patches of eco/
# applied to a copy under build/variant_b, which the sign-off command then runs as its own
# project root. build/variant_b_base holds the frozen RTL with the patched testbench, so
# that the base is still shown to pass with the model in base mode.

SIGNOFF_CORES ?= 4
B_TREE := build/variant_b
B_BASE_TREE := build/variant_b_base
B_PATCHES := eco/apc_bank/rtl.patch eco/apc_top/rtl.patch
B_COPIED := rtl tb models designs signoff doc constraints flow

.PHONY: variant-b-tree variant-b-base-tree function-b function-b-base mutants-b

# Each tree is rebuilt from the committed files, so a stale copy never passes. Every design
# file of the tree, of both speed grades, gets revision B's bench runs.
variant-b-tree:
	rm -rf $(B_TREE)
	mkdir -p $(B_TREE)
	cp -r $(B_COPIED) $(B_TREE)/
	for change in $(B_PATCHES) eco/tb/tb.patch; do \
	  patch -d $(B_TREE) -p1 --forward --no-backup-if-mismatch < $$change || { echo "FAIL $$change does not apply"; exit 1; }; \
	done
	for design in designs/*.json; do \
	  python3 eco/tb/design_b.py $$design $(B_TREE)/$$design || exit 1; \
	done

variant-b-base-tree:
	rm -rf $(B_BASE_TREE)
	mkdir -p $(B_BASE_TREE)
	cp -r $(B_COPIED) $(B_BASE_TREE)/
	patch -d $(B_BASE_TREE) -p1 --forward --no-backup-if-mismatch < eco/tb/tb.patch || { echo "FAIL eco/tb/tb.patch does not apply"; exit 1; }

# The bench of revision B at both levels, with its mutants drawn over the patched RTL.
function-b: variant-b-tree
	cd $(B_TREE) && signoff run signoff/apc_bank.toml -D variant=b --only design,bench,mutants -j $(SIGNOFF_CORES) --out build/signoff/function_b_apc_bank
	cd $(B_TREE) && signoff run signoff/apc_top.toml -D variant=b --only design,bench,mutants -j $(SIGNOFF_CORES) --out build/signoff/function_b_apc_top

# The patched testbench in base mode on the frozen RTL, with the base's own runs.
function-b-base: variant-b-base-tree
	cd $(B_BASE_TREE) && signoff run signoff/apc_top.toml --only design,bench -j $(SIGNOFF_CORES) --out build/signoff/function_b_base_apc_top

# Single-point mutants of the lines that the two changes touch, against the B bench.
mutants-b: variant-b-tree
	bash eco/tb/mutants_b.sh $(B_TREE) build/variant_b_mutants
