.PHONY: ir_shift ir_shift_bad

IR_SHIFT_DB ?= $(BUILD)/final.odb
IR_SHIFT_NETLIST ?= $(BUILD)/final.v
IR_SHIFT_DIR ?= $(BUILD)/ir_shift

# shift-mode static IR drop; VDD.rpt and VSS.rpt go to packaging
ir_shift: $(IR_SHIFT_DB) $(IR_SHIFT_NETLIST)
	scripts/ir_shift.sh $(IR_SHIFT_NETLIST) $(IR_SHIFT_DB) $(IR_SHIFT_DIR)

# the check must reject the database without its supply pads
ir_shift_bad: $(IR_SHIFT_DB) $(IR_SHIFT_NETLIST)
	@mkdir -p $(IR_SHIFT_DIR)/bad
	@DB=$(IR_SHIFT_DB) VIEW=$(IR_SHIFT_DIR)/bad/no_supply_pads.odb \
	  $(OPENROAD) tests/cases/ir_shift_no_supply_pads.tcl > $(IR_SHIFT_DIR)/bad/view.log 2>&1
	@if scripts/ir_shift.sh $(IR_SHIFT_NETLIST) $(IR_SHIFT_DIR)/bad/no_supply_pads.odb $(IR_SHIFT_DIR)/bad \
	  > $(IR_SHIFT_DIR)/ir_shift_bad.log 2>&1; then \
	  echo "shift IR drop check passed a database without supply pads"; exit 1; \
	fi
	@grep "^FAIL" $(IR_SHIFT_DIR)/ir_shift_bad.log
	@grep -q "^VDD: no supply pad" $(IR_SHIFT_DIR)/ir_shift_bad.log
	@grep -q "^VSS: no supply pad" $(IR_SHIFT_DIR)/ir_shift_bad.log
