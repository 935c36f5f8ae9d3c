include tools/tools.mk

# The tile and top settings come from flow/tile.mk and flow/top.mk, which must be included first.
ifndef TOP_BUILD
$(error tools/equiv.mk needs the settings of flow/tile.mk and flow/top.mk)
endif

# SETTINGS
EQUIV_THREADS ?= 3
EQUIV_BUDGET ?= 270
EQUIV_JOB = tools/equiv_job.yaml
EQUIV_TILE_DIR ?= $(TILE_BUILD)/equiv
EQUIV_TOP_DIR ?= $(TOP_BUILD)/equiv
EQUIV_PHYSICAL_CELLS = TAPCELL* FILLER* DECAP*

equiv_comma := ,
equiv_space := $(subst ,, )
equiv_list = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(patsubst %,'%',$(1)))
EQUIV_LIBERTY = $(call equiv_list,$(addprefix liberty/,$(notdir $(ASAP7_SS_LIBS:.gz=))))

.PHONY: tile-equiv top-equiv

tile-equiv: $(EQUIV_TILE_DIR)/result.txt
	@cat $<

top-equiv: $(EQUIV_TOP_DIR)/result.txt
	@cat $<

# LIBRARIES
# The checker reads no compressed Liberty, so every job folder gets plain copies of the slow corner.
%/liberty/copied: $(ASAP7_SS_LIBS)
	@mkdir -p $(@D)
	@for library in $(ASAP7_SS_LIBS); do \
	  case $$library in \
	    *.gz) gzip -dc $$library > $(@D)/$$(basename $$library .gz);; \
	    *) cp $$library $(@D)/;; \
	  esac; \
	done
	@touch $@

# PROOF
# The checker refuses a path through a symbolic link, so it runs in the real job folder. Any exit code but 0 fails,
# because a fault can also end as no answer.
define equiv_prove
@sed -e "s|@TOP@|$(1)|" -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@CLOCKS@|$(call equiv_list,$(2))|" \
  -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET)|" $(EQUIV_JOB) > $(@D)/job.yaml
$(if $(3),@printf '%s\n' $(3) >> $(@D)/job.yaml)
@echo "equivalence: $(1) in $(@D)"
@cd $$(realpath $(@D)) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
  if [ $$status -ne 0 ]; then \
    grep -h 'Verdict' run.log || tail -n 10 run.log; \
    echo "$(1): not proven equivalent (exit $$status), see $(@D)/report.json" >&2; exit 1; \
  fi
@grep -h 'Verdict' $(@D)/run.log | sed 's/^.*Verdict: /$(1): /' > $@
endef

# TILE
# The last netlist of the CI flow is the tile after global placement, with the scan chains stitched.
$(EQUIV_TILE_DIR)/inputs/reference.v: $(TILE_SOURCES) $(TOOL_VERSIONS)
	@mkdir -p $(@D)
	@$(SYNTH) ref --top mxu_tile $(addprefix --lib ,$(ASAP7_SS_LIBS)) --remove-port scan_out \
	  --threads $(EQUIV_THREADS) --findings $(@D)/reference.findings -o $@ $(TILE_SOURCES) \
	  > $(EQUIV_TILE_DIR)/reference.log 2>&1 || { tail -n 20 $(EQUIV_TILE_DIR)/reference.log; exit 1; }

define EQUIV_TILE_NETLIST_TCL
read_db $(TILE_BUILD)/3_global.odb
write_verilog -remove_cells {$(EQUIV_PHYSICAL_CELLS)} $(EQUIV_TILE_DIR)/netlist.v

# SCAN OUTPUTS OFF
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match {scan_out*} [$$bterm getName]]} {
    odb::dbBTerm_destroy $$bterm
  }
}
write_verilog -remove_cells {$(EQUIV_PHYSICAL_CELLS)} $(EQUIV_TILE_DIR)/inputs/netlist.v
endef
export EQUIV_TILE_NETLIST_TCL

$(EQUIV_TILE_DIR)/inputs/netlist.v: $(TILE_BUILD)/3_global.def
	@mkdir -p $(@D)
	@printf '%s\n' "$$EQUIV_TILE_NETLIST_TCL" > $(EQUIV_TILE_DIR)/netlist.tcl
	@$(PNR_TOOL) -no_init -no_splash -threads $(EQUIV_THREADS) -exit $(EQUIV_TILE_DIR)/netlist.tcl \
	  > $(EQUIV_TILE_DIR)/netlist.log 2>&1 || { tail -n 20 $(EQUIV_TILE_DIR)/netlist.log; exit 1; }

$(EQUIV_TILE_DIR)/result.txt: $(EQUIV_TILE_DIR)/inputs/reference.v $(EQUIV_TILE_DIR)/inputs/netlist.v \
  $(EQUIV_TILE_DIR)/liberty/copied $(EQUIV_JOB)
	$(call equiv_prove,mxu_tile,clk)

# TOP
# The synthesized top holds the tiles as boxes, compared at their pins. Its scan outputs stay on both sides,
# because the top's chains are stitched only in layout. With two clocks the control rule is off, so crossings
# and glitches on ring_clk are left to the crossing check.
$(EQUIV_TOP_DIR)/inputs/reference.v: $(TOP_SOURCES) $(TOOL_VERSIONS)
	@mkdir -p $(@D)
	@$(SYNTH) ref --top mxu --blackbox mxu_tile $(addprefix --lib ,$(ASAP7_SS_LIBS)) \
	  --threads $(EQUIV_THREADS) --findings $(@D)/reference.findings -o $@ $(TOP_SOURCES) \
	  > $(EQUIV_TOP_DIR)/reference.log 2>&1 || { tail -n 20 $(EQUIV_TOP_DIR)/reference.log; exit 1; }

$(EQUIV_TOP_DIR)/inputs/netlist.v: $(TOP_BUILD)/1_synth.v
	@mkdir -p $(@D)
	@cp $< $@

$(EQUIV_TOP_DIR)/result.txt: $(EQUIV_TOP_DIR)/inputs/reference.v $(EQUIV_TOP_DIR)/inputs/netlist.v \
  $(EQUIV_TOP_DIR)/liberty/copied $(EQUIV_JOB)
	$(call equiv_prove,mxu,clk ring_clk,'control_rule: off')
