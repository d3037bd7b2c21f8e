ROOT ?= $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/kalman
RTL := $(addprefix $(ROOT)/rtl/, ldt_kalman_engine.sv ldt_kalman_microcode.sv ldt_multiplier.sv \
	ldt_reciprocal.sv ldt_window_writer.sv ldt_clock_gate.sv) $(ROOT)/tests/bench/sg13g2_slgcp_1.sv
VECTORS ?= $(BUILD)/vectors.hex

.PHONY: run lint clean

run: $(BUILD)/tb_kalman $(VECTORS)
	$(BUILD)/tb_kalman +vectors=$(VECTORS)

$(BUILD)/vectors.hex: gen_vectors.py $(ROOT)/model/kalman.py $(ROOT)/model/kalman_asm.py $(ROOT)/model/kalman_drive.py
	mkdir -p $(BUILD)
	python3 gen_vectors.py $(BUILD)

$(BUILD)/tb_kalman: tb_kalman.sv $(RTL)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 2 -Wno-fatal --top-module tb_kalman -Mdir $(BUILD)/obj \
		-o $(BUILD)/tb_kalman tb_kalman.sv $(RTL)

lint:
	verilator --lint-only -Wall --top-module ldt_kalman_engine $(RTL)

clean:
	rm -rf $(BUILD)
