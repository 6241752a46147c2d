ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/model/unit
include $(ROOT)/tools/simulator.mk
SOURCES := $(ROOT)/rtl/pimc_tables_pkg.sv $(ROOT)/model/pimc_model_pkg.sv $(CURDIR)/model_tb.sv

.PHONY: run sweep simulator clean

run: $(BUILD)/obj_dir/Vmodel_tb
	cd $(ROOT) && $(BUILD)/obj_dir/Vmodel_tb

sweep: $(BUILD)/obj_dir/Vmodel_tb
	cd $(ROOT) && $(BUILD)/obj_dir/Vmodel_tb +sweep

$(BUILD)/obj_dir/Vmodel_tb: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -Wno-fatal -Wno-WIDTH --build-jobs 1 --top-module model_tb \
	  -Mdir $(BUILD)/obj_dir $(SOURCES)

# four-state run in the simulator
simulator:
	mkdir -p $(BUILD)/simulator
	cd $(BUILD)/simulator && $(SIM_RUN_TOP) model_tb $(SOURCES)

clean:
	rm -rf $(BUILD)
