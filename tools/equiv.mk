# EQUIVALENCE
EQUIV_CHECK = tools/equiv/run.sh
EQUIV_SCRIPTS = $(wildcard tools/equiv/*)
# The SAT solver that proves the difference script's cuts: a CNF file and a proof file, exit 10 or 20.
SAT_SOLVER = eqcheck sat
