copies:
read_slang --top scmb_scheduler --single-unit --compat vcs --ignore-timing --ignore-assertions scmb_pkg.sv scmb_scheduler.sv
rename scmb_scheduler design
read_slang --top scmb_scheduler --single-unit --compat vcs --ignore-timing --ignore-assertions scmb_pkg.sv mutant/scmb_scheduler.sv
rename scmb_scheduler mutant
proc

miter:
# Both copies start from the same state, zero in every register, and every input is free in every cycle.
miter -equiv -flatten -make_assert design mutant miter
hierarchy -top miter
setundef -zero -init
opt_clean
write_rtlil scheduler_miter.il
