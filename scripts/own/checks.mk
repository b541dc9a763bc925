# The including Makefile keeps its own default goal.
OWN_DEFAULT_GOAL := $(.DEFAULT_GOAL)

OWN_RESULTS := build/apricot/results/asap7/apricot/base
ODB ?= $(OWN_RESULTS)/3_place.odb
CHAINS ?= build/apricot/scan_chains.txt
# SPEF and NETLIST are optional: without SPEF the power check estimates
# parasitics from placement, and without NETLIST the four-state check
# simulates the database's netlist.
SPEF ?=
NETLIST ?=

OWN := python3 scripts/own
OWN_LOGS := build/own/logs

.PHONY: own-checks test-own-checks check-slvt test-check-slvt check-idle-power \
  test-check-idle-power check-shift test-check-shift check-xprop test-check-xprop \
  check-handshake test-check-handshake

own-checks: check-slvt check-shift check-xprop check-idle-power

test-own-checks: test-check-slvt test-check-shift test-check-xprop test-check-idle-power test-check-handshake

check-slvt:
	$(OWN)/slvt_share.py $(ODB)

check-idle-power:
	$(OWN)/idle_power.py --odb $(ODB) $(if $(SPEF),--spef $(SPEF))

check-shift:
	$(OWN)/scan_shift.py --odb $(ODB) --chains $(CHAINS)

check-xprop:
	$(OWN)/xprop.py $(if $(NETLIST),--netlist $(NETLIST),--odb $(ODB))

# the order of both crossing handshakes inside the ECOs' RTL, over the
# testbench's runs
HANDSHAKE_SRC ?= build/eco/src

check-handshake:
	$(OWN)/handshake.py --src $(HANDSHAKE_SRC)

# Each check is run once on a bad input and must fail on it, for the fault
# that the input holds: $(1) names the run, $(2) is the command, $(3) the
# text that its failure must show.
define own_bad_input
	@mkdir -p $(OWN_LOGS)
	@if $(2) > $(OWN_LOGS)/$(1)-bad.log 2>&1; then \
	  echo "$(1): passed a bad input ($(OWN_LOGS)/$(1)-bad.log)"; exit 1; \
	fi
	@grep -q '$(3)' $(OWN_LOGS)/$(1)-bad.log || { \
	  echo "$(1): failed on the bad input for another reason ($(OWN_LOGS)/$(1)-bad.log)"; exit 1; }
	@grep 'FAIL' $(OWN_LOGS)/$(1)-bad.log
	@echo "$(1): failed on the bad input, as it must"
endef

test-check-slvt:
	$(call own_bad_input,slvt,$(OWN)/slvt_share.py tests/cases/own_slvt_cells.txt,SLVT share .* is above)

# The bad windows reuse the bench build and trace of the check's own run.
test-check-idle-power:
	$(call own_bad_input,idle-power,$(OWN)/idle_power.py --odb $(ODB) \
	  $(if $(SPEF),--spef $(SPEF)) --windows tests/cases/own_idle_busy.txt,idle standard-cell power is .* above)

test-check-shift:
	$(call own_bad_input,shift,$(OWN)/scan_shift.py --odb $(ODB) --chains $(CHAINS) \
	  --patch tests/cases/own_shift_cut.txt --out build/own/shift-bad,do not return the pattern)

test-check-handshake:
	$(call own_bad_input,handshake,$(OWN)/handshake.py --src $(HANDSHAKE_SRC) \
	  --patch tests/cases/handshake_unmended.patch --out build/own/handshake-bad,cfg handshakes out of order)

test-check-xprop:
	$(call own_bad_input,xprop,$(OWN)/xprop.py --odb $(ODB) \
	  --patch tests/cases/own_xprop_no_reset.txt --out build/own/xprop-bad,unknown after reset: .*vop_valid)

.DEFAULT_GOAL := $(OWN_DEFAULT_GOAL)
