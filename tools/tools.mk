ifndef TOOLS_MK_INCLUDED
TOOLS_MK_INCLUDED := 1

# TOOL NAMES AND VERSIONS
SYNTH_TOOL ?= gatesyn
SYNTH_TOOL_VERSION ?= 0.19.0
PNR_TOOL ?= laypnr
PNR_TOOL_VERSION ?= 0.25.0
SIM_TOOL ?= poppy
SIM_TOOL_VERSION ?= 2026-12-14
EQUIV_TOOL ?= eqcheck
EQUIV_TOOL_VERSION ?= 0.14.0

# COMMON OPTIONS
TOOL_THREADS ?= 4
SYNTH = $(SYNTH_TOOL)
SYNTH_SCRIPT = tools/synth.tcl
PNR = $(PNR_TOOL) -no_init -no_splash -threads $(TOOL_THREADS) -exit
SIM_RUN = $(SIM_TOOL) sim --threads 3 --build-threads 3
EQUIV = $(EQUIV_TOOL)

# VERSION CHECK
# The file is rewritten only when a version changes, so stages that list it rerun after a tool update. Each make
# writes its own temporary file, since a release run and a whole run may start side by side in one build.
TOOL_VERSIONS = build/tools/versions.txt

$(TOOL_VERSIONS): FORCE
	@mkdir -p $(@D)
	@for tool in "$(SYNTH_TOOL) $(SYNTH_TOOL_VERSION)" "$(PNR_TOOL) $(PNR_TOOL_VERSION)" \
	    "$(SIM_TOOL) $(SIM_TOOL_VERSION)" "$(EQUIV_TOOL) $(EQUIV_TOOL_VERSION)"; do \
	  set -- $$tool; \
	  found=$$($$1 --version 2>&1 | head -n 1); \
	  case "$$found" in "$$1 $$2 "*|"$$1 $$2") echo "$$found";; \
	    *) echo "$$1: found '$$found', expected version $$2" >&2; exit 1;; esac; \
	done > $@.new.$$$$; \
	cmp -s $@.new.$$$$ $@ && rm -f $@.new.$$$$ || mv -f $@.new.$$$$ $@

.PHONY: tools-check FORCE
tools-check: $(TOOL_VERSIONS)
	@cat $<

FORCE:

endif
