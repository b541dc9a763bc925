# The including Makefile keeps its own default goal.
HANDOFF_DEFAULT_GOAL := $(.DEFAULT_GOAL)

# inputs, by default the signed-off database and sign-off's extraction of it
HANDOFF_ODB ?= $(FINAL_ODB)
HANDOFF_NETLIST ?=
HANDOFF_SPEF_SS ?= $(SIGNOFF_OUT)/parasitics/SS.spef
HANDOFF_SPEF_FF ?= $(SIGNOFF_OUT)/parasitics/FF.spef
HANDOFF_SDC ?= constraints/func.sdc
HANDOFF_GROUPS ?= scripts/handoff/loop_groups.txt
HANDOFF_OUT ?= build/handoff
# sessions at once, each on one thread
HANDOFF_JOBS ?= 4

# the flow's three threshold flavours and the macro, as sign-off reads them
HANDOFF_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
handoff_libs = $(foreach vt,R L SL,$(addprefix $(HANDOFF_LIB_DIR)/asap7sc7p5t_, \
  AO_$(vt)VT_$(1)_nldm_211120.lib.gz INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)VT_$(1)_nldm_220123.lib SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)) $(HANDOFF_LIB_DIR)/fakeram_256x128.lib
HANDOFF_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef)

# one session: $(1) script, $(2) corner, $(3) check, $(4) report, $(5)
# settings that replace the defaults
define handoff_session
	@mkdir -p $(dir $(4))
	@rm -f $(4) $(4).tmp
	@env HANDOFF_LIBS='$(call handoff_libs,$(2))' HANDOFF_LEFS='$(HANDOFF_LEFS)' \
	  HANDOFF_ODB='$(HANDOFF_ODB)' HANDOFF_NETLIST='$(HANDOFF_NETLIST)' HANDOFF_SPEF='$(HANDOFF_SPEF_$(2))' \
	  HANDOFF_SDC='$(HANDOFF_SDC)' HANDOFF_GROUPS='$(HANDOFF_GROUPS)' HANDOFF_CHECK=$(3) HANDOFF_REPORT=$(4) $(5) \
	  openroad -no_init -no_splash -threads 1 -exit scripts/handoff/$(1).tcl > $(basename $(4)).log 2>&1 || \
	  { grep -E '^Error|ERROR' $(basename $(4)).log; echo "$(1) at $(2) failed ($(basename $(4)).log)"; exit 1; }
	@echo "$(1) at $(2): $(4)"
endef

HANDOFF_SESSIONS := handoff-loop-setup handoff-loop-hold handoff-gate-setup handoff-gate-hold handoff-paths

.PHONY: handoff-figures handoff-sessions $(HANDOFF_SESSIONS) test-handoff-bad-inputs \
  handoff-bad-loop handoff-bad-paths handoff-bad-gate handoff-bad-figures

# Every session runs even when another fails. The table is then made from
# the reports that were written, and a missing one fails it.
handoff-figures:
	-@$(MAKE) --no-print-directory -k -j$(HANDOFF_JOBS) handoff-sessions
	python3 scripts/handoff/figures.py $(HANDOFF_OUT) --out $(HANDOFF_OUT)/figures.txt

handoff-sessions: $(HANDOFF_SESSIONS)

handoff-loop-setup:
	$(call handoff_session,loop_slack,SS,setup,$(HANDOFF_OUT)/loop_setup_SS.txt)

handoff-loop-hold:
	$(call handoff_session,loop_slack,FF,hold,$(HANDOFF_OUT)/loop_hold_FF.txt)

handoff-gate-setup:
	$(call handoff_session,gate_enable,SS,setup,$(HANDOFF_OUT)/gate_setup_SS.txt)

handoff-gate-hold:
	$(call handoff_session,gate_enable,FF,hold,$(HANDOFF_OUT)/gate_hold_FF.txt)

handoff-paths:
	$(call handoff_session,port_paths,SS,setup,$(HANDOFF_OUT)/port_paths.txt)

# Each script is run once on a bad input and must fail on it, for the
# fault that the input holds: $(1) names the run, $(2) is the command,
# $(3) the text that its failure must show.
HANDOFF_BAD := $(HANDOFF_OUT)/bad
HANDOFF_SMALL := HANDOFF_NETLIST=tests/cases/handoff_reset_path.v HANDOFF_SDC=tests/cases/handoff_reset_path.sdc HANDOFF_SPEF=

define handoff_bad_input
	@mkdir -p $(HANDOFF_BAD)
	@if $(MAKE) --no-print-directory $(2) > $(HANDOFF_BAD)/$(1).out 2>&1; then \
	  echo "$(1): passed a bad input ($(HANDOFF_BAD)/$(1).out)"; exit 1; \
	fi
	@grep -q '$(3)' $(HANDOFF_BAD)/$(1).out || { \
	  echo "$(1): failed on the bad input for another reason ($(HANDOFF_BAD)/$(1).out)"; exit 1; }
	@grep -h '$(3)' $(HANDOFF_BAD)/$(1).out | head -3
	@echo "$(1): failed on the bad input, as it must"
endef

test-handoff-bad-inputs:
	$(call handoff_bad_input,loop-groups,handoff-bad-loop,group crossbar is empty)
	$(call handoff_bad_input,port-paths,handoff-bad-paths,3 of 3 port pairs have a path)
	$(call handoff_bad_input,gate-enable,handoff-bad-gate,expected one clock gate)
	$(call handoff_bad_input,figures,handoff-bad-figures,unparsed line)

handoff-bad-loop:
	$(call handoff_session,loop_slack,SS,setup,$(HANDOFF_BAD)/loop_groups.txt,HANDOFF_GROUPS=tests/cases/handoff_empty_group.txt)

handoff-bad-paths:
	$(call handoff_session,port_paths,SS,setup,$(HANDOFF_BAD)/port_paths.txt,$(HANDOFF_SMALL))

handoff-bad-gate:
	$(call handoff_session,gate_enable,SS,setup,$(HANDOFF_BAD)/gate_enable.txt,$(HANDOFF_SMALL))

handoff-bad-figures:
	python3 scripts/handoff/figures.py tests/cases/handoff_cut_reports

.DEFAULT_GOAL := $(HANDOFF_DEFAULT_GOAL)
