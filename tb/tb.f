tb/models/fakeram_256x64.v
tb/scmb_tb.sv
