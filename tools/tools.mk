# Tool commands of the flow; the Makefile names none of them

SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIVALENCE_TOOL := eqcheck

# $(call synthesize,TOP,FILELIST,SDC,OUTDIR,MACRO_LIBS,BLACK_BOXES)
synthesize = THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(SYNTHESIS_TOOL) tools/synth.tcl $(1) $(2) $(3) $(4) "$(5)" "$(6)" > $(4)/synth.log 2>&1

# $(call layout,SCRIPT,IN,OUT): one stage in a session of its own
layout = LEVEL=$(LEVEL) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_SDC=$(FLOW_SDC) IN=$(2) OUT=$(3) \
	$(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit $(1) > $(3).log 2>&1

# $(call layout_check,SCRIPT,IN,REPORT)
layout_check = LEVEL=$(LEVEL) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_SDC=$(FLOW_SDC) IN=$(2) REPORT=$(3) \
	$(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit $(1) > $(3).log 2>&1

# $(call prove_equal,BUILD,NETLIST[,HINTS[,RESETS]]): the layout netlist against the RTL, scan_en held low, with
# the synthesis stages in HINTS (BUILD/stages unless given) guiding the search, the level's black boxes as boxes
# and both designs started from RESETS where given
prove_equal = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) tools/eqcheck.sh $(LEVEL) $(1) $(1)/$(2) $(1)/rtl.f \
	"$(MACRO_LIBS_$(LEVEL))" "$(CLOCKS_$(LEVEL))" "$(3)" "$(BLACK_BOXES_$(LEVEL))" "$(4)" > $(1)/eqcheck.log 2>&1

# $(call prove_netlists_equal,WORK,GOLDEN,CANDIDATE,BLOCK_LIBS[,scan]): two netlists of a level, register by
# register; with scan the golden has no chains
prove_netlists_equal = $(call netlist_proof,$(LEVEL),$(1),$(2),$(3),$(4),$(CLOCKS_$(LEVEL)),$(5)) > $(1).log 2>&1

# $(call netlist_proof,TOP,WORK,GOLDEN,CANDIDATE,BLOCK_LIBS,CLOCKS[,scan]): the same for any design, on stdout
netlist_proof = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) tools/eqcheck_netlists.sh $(1) $(2) $(3) $(4) "$(5)" \
	"$(6)" $(7)
