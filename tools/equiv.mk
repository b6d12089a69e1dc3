# EQUIVALENCE
EQUIV_CHECK = tools/equiv/run.sh
EQUIV_SCRIPTS = $(wildcard tools/equiv/*)
