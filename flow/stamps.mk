# CONTENT STAMPS
# Each stage's database depends on a stamp of its inputs' content, not on the
# inputs' dates: scripts/stamp.sh hashes the stage's scripts, RTL,
# constraints and configuration, the settings that change its result, and the
# stamp of the stage it reads, and rewrites the stamp only when that content
# changes. A fresh checkout or a touched file therefore reruns nothing, and a
# changed input reruns its stage and every stage after it. The database a
# stage reads is an order-only prerequisite, so it is built first.
STAMPS := build/stamps
STAMP = bash scripts/stamp.sh $@ $(filter-out FORCE,$^)
.PHONY: FORCE
FORCE:
