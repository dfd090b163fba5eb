# PATCHED SOURCES
# The copy has stamps of its own, so that every level's build finds it current.
SOURCE_HASH := $(SOURCE_BUILD)/hash
source-hash = $(addprefix $(SOURCE_HASH)/,$(addsuffix .sha256,$(1)))

$(SOURCE_HASH)/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $* | cmp -s - $@ || sha256sum $* > $@

.PHONY: sources

sources: $(PATCHED_DESIGN)

# The copy's design file names the patched sources in place of rtl/ and tb/.
define PATCHED_DESIGN_FILE
import json, sys
design = json.load(open(sys.argv[1] + "/design.json"))
source = sys.argv[1]
moved = lambda name: source + "/" + name if name.startswith(("rtl/", "tb/")) else name
design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
json.dump(design, open(sys.argv[2], "w"), indent=2)
endef
export PATCHED_DESIGN_FILE

$(PATCHED_DESIGN): $(call source-hash,$(PATCHES) $(FROZEN_RTL) $(TB_FILES) design.json)
	rm -rf $(PATCHED_SRC) && mkdir -p $(PATCHED_SRC)
	cp -r rtl tb design.json $(PATCHED_SRC)/
	for patch in $(PATCHES); do patch -p1 --quiet -d $(PATCHED_SRC) < $$patch || exit 1; done
	python3 -c "$$PATCHED_DESIGN_FILE" $(PATCHED_SRC) $@

$(PATCHED_RTL): $(PATCHED_DESIGN) ;
$(call hash,$(PATCHED_RTL)): $(PATCHED_RTL)

# EQUIVALENCE OF A FINAL NETLIST
# A level's final netlist against the patched RTL, as CI checks the placed netlist.
FINAL_EQUIV       ?= $(L2_BUILD)/equivalence_final
FINAL_EQUIV_ODB   ?= $(LEVEL_VT_FINAL)/l2_slice.odb
FINAL_EQUIV_HINTS ?= $(SYNTH_DIR)/hints

.PHONY: final-equivalence
final-equivalence:
	rm -rf $(FINAL_EQUIV) && mkdir -p $(FINAL_EQUIV)/in $(LOG_DIR)
	PLACED_ODB=$(FINAL_EQUIV_ODB) NETLIST=$(FINAL_EQUIV)/in/net.v \
	    $(call run-layout-script,flow/netlist.tcl) > $(LOG_DIR)/final_netlist.log 2>&1
	( $(call check-equivalence,$(FINAL_EQUIV),$(PATCHED_RTL),$(FINAL_EQUIV_HINTS)) ) \
	    > $(LOG_DIR)/final_equivalence.log 2>&1 || { tail -20 $(LOG_DIR)/final_equivalence.log; exit 1; }
	@grep -h "Verdict" $(LOG_DIR)/final_equivalence.log
