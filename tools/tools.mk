SYNTHESIS = gatesyn
LAYOUT = laypnr
EQUIVALENCE = eqcheck

# messages that fail a run: an SDC line that did not apply, a size cast that keeps its sign in an index, a name that
# matches nothing, an exception with an empty list
SYNTHESIS_FAILS = SDC-002|SV-003
LAYOUT_FAILS = STA-0366|STA-0363|STA-0349|STA-0361|STA-0351|STA-0354|STA-0471

# synthesis: log file
define synthesize
timeout 1800 $(SYNTHESIS) --run-record $(basename $(1)).json tools/synth.tcl > $(1) 2>&1 || (tail -20 $(1); exit 1)
! grep -E '$(SYNTHESIS_FAILS)' $(1)
endef

# layout stage: script, log file, threads
define layout
THREADS=$(3) timeout 3600 $(LAYOUT) -exit -no_splash $(1) > $(2) 2>&1 || (tail -20 $(2); exit 1)
! grep -E '$(LAYOUT_FAILS)' $(2)
endef

comma = ,
space = $(empty) $(empty)

# equivalence of the last netlist with the RTL: work folder, netlist, outputs that scan drives in the netlist alone;
# the checker wants a real path and its inputs one folder down
define prove
rm -rf $(1) && mkdir -p $(1)/in
$(if $(3),scripts/remove_ports.py $(2) $(1)/in/netlist.v $(3),cp $(2) $(1)/in/netlist.v)
cp -r $(SYNTH_STAGES) $(1)/in/synth_stages
timeout 600 $(SYNTHESIS) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix --remove-port ,$(3)) --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1 || (tail -20 $(1)/ref.log; exit 1)
sed -e 's#@LIBERTY@#$(subst $(space),$(comma)$(space),$(strip $(SLOW_LIBS)))#' tools/eqcheck.yaml > $(1)/job.yaml
cd $$(realpath $(1)) && timeout 2400 $(EQUIVALENCE) --config job.yaml > run.log 2>&1 || (tail -20 run.log; exit 1)
endef

# four-state simulation: the command gets a file list as $1 and a top module as $2
SIMULATOR = poppy
export SIMULATE = $(SIMULATOR) sim --threads 1 --build-threads 4 --seed 1 -f "$$1" --top "$$2"
export SIMULATE_NETLIST = $(SIMULATOR) sim -nospecify --threads 1 --build-threads 4 --seed 1 -f "$$1" --top "$$2"
