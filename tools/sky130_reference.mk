THREADS ?= 4
PDK_ROOT ?= /opt/pdk
export THREADS PDK_ROOT

include config.mk

.PHONY: all clean

# the reference count by unit, which this synthesis must repeat
all: build/cells_by_unit.txt
	diff cells_by_unit.reference build/cells_by_unit.txt
	@echo "cell count by unit equals the reference"

build/cetu.v: $(RTL_FILES) synth.tcl constraints/sky130_reference.sdc config.mk
	@mkdir -p build
	env SYNTH_PLATFORM=sky130 SYNTH_OUT=build SYNTH_SDC=constraints/sky130_reference.sdc \
	    SYNTH_FILES="$(RTL_FILES)" CAPTURE_DEPTH=$(CAPTURE_DEPTH) \
	    gatesyn synth.tcl > build/synth.log 2>&1 || { tail -20 build/synth.log; exit 1; }

build/cells_by_unit.txt: build/cetu.v cells_by_unit.py
	python3 cells_by_unit.py $< > $@

clean:
	rm -rf build
