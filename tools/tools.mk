# Command lines of synthesis, layout, simulation and equivalence

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# laypnr takes OpenROAD's command line; flow/layout.mk runs stage scripts as
# $(PNR) -exit SCRIPT with $(PNR_THREADS) cores.
PNR_THREADS := 8
SYNTH_THREADS := 4

# Slow-corner Liberty, in the order synthesis reads it
LIB_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS := $(foreach vt,RVT LVT SLVT,\
  $(LIB_NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
SRAM_LIBS := $(LIB_NLDM)/fakeram_256x64.lib $(LIB_NLDM)/fakeregfile_128x64.lib

SYNTH_INPUTS := tools/synth.tcl tools/tools.mk

# Synthesis of one level
# $(call synthesize,TOP,OUT_DIR,SDC,BLACKBOXES,SOURCES)
# BLACKBOXES is a comma-separated module list or "-". A block's Liberty view
# can be given in SYNTH_BLOCK_LIBS.
define synthesize
	rm -rf $(2)/stages
	mkdir -p $(2)
	SYNTH_BLOCK_LIBS="$(SYNTH_BLOCK_LIBS)" SYNTH_GROUP_MIN_SIZE="$(SYNTH_GROUP_MIN_SIZE)" $(SYNTH) tools/synth.tcl $(1) $(2) $(3) $(4) $(5) > $(2)/synth.log 2>&1 || { tail -n 40 $(2)/synth.log; exit 1; }
	grep -h 'FLOW-040' $(2)/synth.log
	cat $(2)/cells.txt
endef

# Equivalence of a netlist with the RTL
# $(call prove_equivalence,TOP,WORK_DIR,NETLIST,STAGES,SOURCES,CLOCKS,RESETS,DROPPED_OUTPUTS)
# RESETS are words such as rst_n=0.
# WORK_DIR must be a real folder, not one reached through the build link, and
# the inputs lie one folder below it. Scan outputs are dropped from both
# sides and scan_en is held at 0 by the job.
comma := ,
comma_list = $(subst $(eval) ,$(comma) ,$(strip $(1)))
quoted_list = $(call comma_list,$(foreach item,$(1),'$(item)'))
define prove_equivalence
	rm -rf $(2)
	mkdir -p $(2)/in
	$(SYNTH) ref --top $(1) $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix --remove-port ,$(8)) \
	  --findings $(2)/in/ref.findings -o $(2)/in/ref.v $(5) > $(2)/ref.log 2>&1 || { cat $(2)/ref.log; exit 1; }
	tools/drop_outputs.py $(3) $(2)/in/net.v $(8)
	cp -r $(4) $(2)/in/stages
	sed -e "s|@TOP@|$(1)|" -e "s|@LIBERTY@|$(call quoted_list,$(SLOW_LIBS))|" \
	  -e "s|@CLOCKS@|$(call quoted_list,$(6))|" -e "s|@RESETS@|$(subst =,: ,$(call comma_list,$(7)))|" \
	  tools/equiv_job.yaml.in > $(2)/job.yaml
	cd $(2) && { $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; grep -h 'Verdict' run.log; exit $$status; }
endef
