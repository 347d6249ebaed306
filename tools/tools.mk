# Synthesis, layout and equivalence: gatesyn, laypnr and eqcheck

SYNTH ?= gatesyn
PNR ?= laypnr
EQUIV ?= eqcheck
THREADS ?= 6

# $(call synthesize,TOP,FILES,SDC,DIR,LIBS,BLACKBOXES[,CHOICES])
# CHOICES: the choices file of an earlier run whose operators to follow
synthesize = SYNTH_LIKE='$(7)' SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_SDC='$(3)' SYNTH_DIR='$(4)' \
  SYNTH_LIBS='$(5)' SYNTH_BLACKBOX='$(6)' TECH_LEF='$(TECH_LEF)' THREADS=$(THREADS) \
  $(SYNTH) tools/synth.tcl >$(4)/synth.log 2>&1 || { tail -n 20 $(4)/synth.log; exit 1; }

# $(call layout,SCRIPT,LOG): one stage of flow/, run from the project root
layout = $(PNR) -exit -no_init -no_splash -threads $(THREADS) -log $(2) $(1) >/dev/null || \
  { tail -n 20 $(2); exit 1; }

# $(call equivalence,TOP,NETLIST,DIR,LIBS,CLOCKS,SOURCES)
# eqcheck refuses inputs in its working folder and paths through links, so
# the job runs in the real folder with its inputs one level below. The
# scan outputs leave both designs and scan_en is held low. scan_mode is
# held low too: the reset bypass mux may pulse on the reset when
# scan_mode changes, which the tester does only between tests.
comma := ,
equivalence = rm -rf $(3) && mkdir -p $(3)/ref $(3)/net && \
  $(SYNTH) ref --top $(1) $(foreach lib,$(4),--lib $(lib)) --remove-port scan_out \
    --findings $(3)/ref/findings.txt -o $(3)/ref/ref.v $(6) >$(3)/ref.log 2>&1 && \
  $(PYTHON) scripts/strip_ports.py scan_out $(2) $(3)/net/net.v && \
  sed -e 's|@TOP@|$(1)|' -e "s|@LIBS@|$(subst $(eval) ,$(comma) ,$(foreach lib,$(4),'$(lib)'))|" \
    -e "s|@CLOCKS@|$(subst $(eval) ,$(comma) ,$(foreach clock,$(5),'$(clock)'))|" -e 's|@THREADS@|$(THREADS)|' \
    tools/equiv.yaml.in >$(3)/job.yaml && \
  cd $$(realpath $(3)) && { $(EQUIV) --config job.yaml >equiv.log 2>&1 || { tail -n 5 equiv.log; exit 1; } }

# Each tool answers with its version, or the build can't run
.PHONY: tool-versions
tool-versions:
	$(SYNTH) --version
	$(PNR) --version
	$(EQUIV) --version
