ROOT := $(abspath ../../..)
SEED ?= 1
FRAMES ?= 40
PLANT ?=
STRIPS ?=

# Another STRIPS than the package's is built from a copy of the package and its own ROM.
ifeq ($(STRIPS),)
BUILD := $(ROOT)/build/solver/unit
PACKAGE := $(ROOT)/rtl/emei_rpt_pkg.sv
ROM := $(ROOT)/rtl/solver_ucode_rom.sv
else
BUILD := $(ROOT)/build/solver/unit_strips$(STRIPS)
PACKAGE := $(BUILD)/emei_rpt_pkg.sv
ROM := $(BUILD)/solver_ucode_rom.sv
endif

SOURCES := $(PACKAGE) $(ROOT)/rtl/clock_gate.sv $(ROM) $(ROOT)/rtl/solver.sv icg_model.sv solver_tb.sv

.PHONY: test icarus rom-check clean

test: rom-check $(BUILD)/obj/Vsolver_tb
	python3 gen_vectors.py $(BUILD)/vectors_$(SEED).hex --seed $(SEED) --frames $(FRAMES) \
	  $(if $(STRIPS),--strips $(STRIPS)) $(if $(PLANT),--plant $(PLANT))
	$(BUILD)/obj/Vsolver_tb +vectors=$(BUILD)/vectors_$(SEED).hex | tee $(BUILD)/result_$(SEED).log
	grep -q '^PASS' $(BUILD)/result_$(SEED).log

# Four-state run on fewer frames, so that an unknown reaching any compared output fails.
icarus: rom-check
	mkdir -p $(BUILD)/icarus
	iverilog -g2012 -o $(BUILD)/icarus/solver_tb.vvp $(SOURCES) 2>&1 | grep -v 'sorry: constant selects' || true
	python3 gen_vectors.py $(BUILD)/icarus/vectors.hex --seed $(SEED) --frames 6 $(if $(STRIPS),--strips $(STRIPS))
	vvp -n $(BUILD)/icarus/solver_tb.vvp +vectors=$(BUILD)/icarus/vectors.hex | tee $(BUILD)/icarus/result.log
	grep -q '^PASS' $(BUILD)/icarus/result.log

rom-check:
	python3 $(ROOT)/scripts/gen_solver_rom.py --check
	python3 check_tables.py

$(BUILD)/emei_rpt_pkg.sv: $(ROOT)/rtl/emei_rpt_pkg.sv
	mkdir -p $(BUILD)
	sed 's/localparam int STRIPS = [0-9]*;/localparam int STRIPS = $(STRIPS);/' $< > $@

$(BUILD)/solver_ucode_rom.sv: $(ROOT)/model/solver_ucode.py $(ROOT)/scripts/gen_solver_rom.py
	mkdir -p $(BUILD)
	python3 $(ROOT)/scripts/gen_solver_rom.py --strips $(STRIPS) --output $@

$(BUILD)/obj/Vsolver_tb: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module solver_tb \
	  -Mdir $(BUILD)/obj -o Vsolver_tb $(SOURCES) > $(BUILD)/verilator.log 2>&1 || (tail -30 $(BUILD)/verilator.log; exit 1)

clean:
	rm -rf $(BUILD)
