# RELEASE 1.2 ECO
# Release 1.2 adds DATA_UE_LOC as a functional ECO on release 1.1's final database. Its RTL, testbench and bench-run
# changes are a patch applied to a copy of rtl/, tb/ and design.json, so release 1.1 still builds from its own sources.
ECO_BUILD   := build/l2_slice_eco
ECO_PATCH   := eco/data_ue_loc.patch
ECO_SRC     := $(ECO_BUILD)/src
ECO_DESIGN  := $(ECO_BUILD)/design.json
ECO_RTL      = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
TB_FILES    := $(sort $(wildcard tb/*.sv))

.PHONY: eco-sources

eco-sources: $(ECO_DESIGN)

# The copy's design file names the patched sources in place of rtl/ and tb/.
define ECO_DESIGN_FILE
import json, sys
design = json.load(open(sys.argv[1] + "/design.json"))
source = sys.argv[1]
moved = lambda name: source + "/" + name if name.startswith(("rtl/", "tb/")) else name
design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
json.dump(design, open(sys.argv[2], "w"), indent=2)
endef
export ECO_DESIGN_FILE

$(ECO_DESIGN): $(call hash,$(ECO_PATCH) $(RTL_FILES) $(TB_FILES) design.json)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	patch -p1 --quiet -d $(ECO_SRC) < $(ECO_PATCH)
	python3 -c "$$ECO_DESIGN_FILE" $(ECO_SRC) $@
