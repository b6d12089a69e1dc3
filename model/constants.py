# PIPELINE LATENCIES (core cycles)
# The RTL fixes these. Regenerate the test cases after any change (python3 model/gen_cases.py).

G_LAT = 3      # last buffer read of a CCE to the first row that may use it
L_B0 = 3       # last beat accepted at the pins to the gather start of phase B
D_END = 18     # issue of the last phase B row to dec_pass_done at the pins
D_EMPTY = 21   # last beat accepted to dec_pass_done for a pass without rows
L_REL = 6      # dec_pass_done at the pins to the first dec_valid of a release
