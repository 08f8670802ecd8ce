# the checks fill in {files} and {top}
SIMULATE = poppy sim --timescale 1ns/1ps +define+FUNCTIONAL -f {files} --top {top} --seed 1
SIMULATE_NETLIST = poppy sim -nospecify --timescale 1ns/1ps +define+FUNCTIONAL -f {files} --top {top} --seed 1
SIMULATE_ACTIVITY = poppy sim --timescale 1ns/1ps +define+FUNCTIONAL +vcd_arrays -f {files} --top {top} --seed 1
