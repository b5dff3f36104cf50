# Tool commands

THREADS ?= 4

# Synthesis: gatesyn with the script beside this file. The Liberty files come
# from LIBERTY, the lane's timing view, if any, from BOX_LIBERTY.
# $(call synthesize,TOP,OUT_DIR,SDC,BLACK_BOXES,BOX_LIBERTY,FILES)
define synthesize
	@mkdir -p $(2)
	@echo "synthesis: $(1) into $(2)"
	@LIBERTY="$(LIB_SLOW)" gatesyn tools/synth.tcl $(1) $(2) $(3) "$(4)" "$(5)" $(6) \
	  > $(2)/synth.log 2>&1 || { tail -30 $(2)/synth.log; false; }
	@grep -E "^(Error|ERROR|Warning|Note: \[FLOW-04[06]\])" $(2)/synth.log || true
	@grep -E "^ +[0-9]+ +[0-9.]+ cells$$" $(2)/cells.rpt
endef

# Layout: one laypnr session for each stage script, which reads and writes
# checkpoints under RESULTS, with the tool's own settings from the hooks.
# $(call layout,SCRIPT,DESIGN,LOG,ENVIRONMENT)
define layout
	@mkdir -p $(dir $(3))
	@echo "layout: $(2) $(notdir $(basename $(1))), log in $(3)"
	@$(4) THREADS=$(THREADS) LAYOUT_HOOKS=tools/layout_hooks.tcl laypnr -threads $(THREADS) -no_splash -exit $(1) > $(3) 2>&1 \
	  || { tail -40 $(3); false; }
	@grep -oE "^\[(ERROR|WARNING) [A-Z]+-[0-9]+\]" $(3) | sort | uniq -c | sort -rn || true
endef

# Netlist of a layout checkpoint, for the equivalence check
# $(call layout_netlist,ODB,NETLIST,LOG)
define layout_netlist
	ODB=$(1) NETLIST_OUT=$(2) laypnr -threads $(THREADS) -no_splash -exit scripts/write_netlist.tcl > $(3) 2>&1 \
	  || { tail -20 $(3); false; }
endef

# Equivalence: eqcheck against a reference of the RTL, guided by the stages
# that synthesis kept
# $(call equivalence,TOP,NETLIST,STAGES,WORK_DIR,FILES)
define equivalence
	@LIBERTY="$(LIB_SLOW)" THREADS=$(THREADS) tools/equiv.sh $(1) $(2) $(3) $(4) $(5)
endef

# Simulation of one bench run in Poppy, four-state. The bench carries no
# timescale of its own, and without 1 ps precision its quarter-period steps
# round to 0.
# $(call simulate,FILE_LIST,TOP,PLUSARGS,LOG)
define simulate
	poppy sim --timescale 1ns/1ps -f $(1) --top $(2) $(3) > $(4) 2>&1 || { tail -30 $(4); false; }
	@tail -3 $(4)
endef

# Versions, for the record of a run
tool-versions:
	@gatesyn --version | head -1
	@laypnr --version | head -1
	@poppy --version | head -1
	@eqcheck --version | head -1
