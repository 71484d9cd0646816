# control outputs known after reset, from registers that start at X
.PHONY: reset-x reset-x-netlist test-reset-x

reset-x:
	tools/reset_x.sh rtl

reset-x-netlist:
	tools/reset_x.sh netlist

test-reset-x:
	tools/reset_x.sh test
