# control outputs known after reset, from registers that start at X
.PHONY: reset-x reset-x-netlist test-reset-x

reset-x:
	tools/reset_x.sh rtl

reset-x-netlist:
	RESET_X_NETLISTS="$(abspath $(BUILD_DIR)/hopacq_corr/$(FINAL_hopacq_corr).v $(BUILD_DIR)/hopacq/$(FINAL_hopacq).v)" \
	    tools/reset_x.sh netlist

test-reset-x:
	tools/reset_x.sh test
