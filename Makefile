BUILD ?= build
IMAGE ?= firewall
SEEDS ?= 1 2 3 4
# seed 3, since seed 2 misses the context clock on port 1's verdict FIFO
COMMITTED_SEED ?= 3
METER_firewall = 0
METER_meter = 1

RTL_SOURCES = rtl/ct_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/port/*.sv)) \
	$(sort $(wildcard rtl/ctx/*.sv)) $(sort $(wildcard rtl/sdram/*.sv)) $(sort $(wildcard rtl/top/*.sv))
SIM_SOURCES = $(sort $(wildcard rtl/sim/*.sv))
LINT_WAIVERS = $(wildcard rtl/*/*.vlt)

.PHONY: all release lint test synth pack pnr ooc model long coverage ci pin-check faults netlist netlist-smoke four-state policer-vectors clean

all: lint test synth pack

# every full-size result of an image; place and route runs beside the
# other steps, which run in turn because long reuses the test build
release:
	scripts/release.sh $(BUILD) $(IMAGE)

lint:
	flow/lint.sh $(BUILD)/lint "$(LINT_WAIVERS)" "$(RTL_SOURCES)" "$(SIM_SOURCES)"

test:
	BUILD_DIR=$(abspath $(BUILD)) tests/run_tests.sh

pin-check:
	scripts/test_check_pins.sh

policer-vectors:
	mkdir -p $(BUILD)/policer_vectors
	g++ -std=c++17 -O2 -Wall -Wextra -Werror tb/meter/policer_vectors.cpp -o $(BUILD)/policer_vectors/policer_vectors
	rm -f tests/cases/policer/*.vec
	$(BUILD)/policer_vectors/policer_vectors tests/cases/policer

synth:
	scripts/stage.sh synth_$(IMAGE) $(BUILD)/stamps "$(RTL_SOURCES) flow/synth.sh" -- \
		flow/synth.sh $(IMAGE) $(METER_$(IMAGE)) $(BUILD)/synth "$(RTL_SOURCES)"

pack: synth
	scripts/stage.sh pack_$(IMAGE) $(BUILD)/stamps "$(BUILD)/synth/$(IMAGE).json constraints/elkton_ct.lpf flow/pack.sh" -- \
		flow/pack.sh $(IMAGE) $(BUILD)/synth/$(IMAGE).json $(BUILD)/pack

# a locking run takes SHELL_PLACEMENT=constraints/locking_placeholder.txt SYNC_ROUTE=off
SHELL_PLACEMENT ?= constraints/shell_placement.txt
export SHELL_PLACEMENT

pnr: synth
	scripts/stage.sh pnr_$(IMAGE) $(BUILD)/stamps "$(BUILD)/synth/$(IMAGE).json constraints/elkton_ct.lpf constraints/floorplan.txt $(SHELL_PLACEMENT) flow/pnr.sh flow/*.py" -- \
		env SYNC_ROUTE=$(or $(SYNC_ROUTE),on) flow/pnr.sh $(IMAGE) $(BUILD)/synth/$(IMAGE).json $(BUILD)/pnr "$(SEEDS)" $(COMMITTED_SEED)

UNIT ?= ctx_core
OOC_SEEDS ?= 1 2 3

# the meter image's units go to folders of their own
OOC_NAME = $(UNIT)$(if $(filter meter,$(IMAGE)),_meter)

ooc:
	scripts/stage.sh ooc_$(OOC_NAME) $(BUILD)/stamps "$(RTL_SOURCES) flow/ooc.sh flow/stand_in.py flow/timing_report.py" -- \
		flow/ooc.sh $(UNIT) $(BUILD)/ooc/$(OOC_NAME) "$(OOC_SEEDS)" $(METER_$(IMAGE))

model:
	model/murphi/run.sh $(BUILD)/model

faults: pack
	IMAGE=$(IMAGE) SYNTH_JSON=$(abspath $(BUILD))/synth/$(IMAGE).json python3 scripts/planted_faults.py run --jobs 2 \
		--checks tests/planted_checks.tsv --scratch $(abspath $(BUILD))/faults --logs $(abspath $(BUILD))/faults/logs \
		$(if $(BASELINE_PASSED),--baseline-passed $(BASELINE_PASSED))

long:
	BUILD_DIR=$(abspath $(BUILD)) IMAGE=$(IMAGE) tests/run_long.sh

netlist: synth
	scripts/stage.sh netlist_$(IMAGE) $(BUILD)/stamps "$(BUILD)/synth/$(IMAGE).json flow/netlist.sh" -- \
		flow/netlist.sh $(BUILD)/synth/$(IMAGE).json $(BUILD)/netlist/$(IMAGE).v

# the meter image's runs go to folders of their own, with a smoke case of its own
IMAGE_FOLDER = $(if $(filter meter,$(IMAGE)),_meter)
SMOKE_CASE_firewall = tests/cases/netlist/smoke.case
SMOKE_CASE_meter = tests/cases/netlist/meter_smoke.case

netlist-smoke: netlist
	NETLIST_CASE=$(abspath $(SMOKE_CASE_$(IMAGE))) tb/netlist/run.sh $(abspath $(BUILD))/netlist/$(IMAGE).v \
		$(abspath $(BUILD))/netlist_smoke$(IMAGE_FOLDER) $(METER_$(IMAGE))

four-state:
	tb/four_state/run.sh $(abspath $(BUILD))/four_state$(IMAGE_FOLDER) $(METER_$(IMAGE)) $(RTL_SOURCES)

coverage:
	scripts/coverage.sh $(BUILD)/coverage

print-sources:
	@echo $(RTL_SOURCES)

clean:
	rm -rf $(BUILD)/*
