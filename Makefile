SHELL := /bin/bash
RTL := $(wildcard rtl/*.sv)
MODELS := $(wildcard rtl/models/*.sv)
CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

.PHONY: check lock lint model

check: lock lint

lock:
	signoff validate signoff/stonecrop_fts.limits.toml
	signoff validate signoff/stonecrop_fts.toml
	signoff run signoff/stonecrop_fts.toml --only lock

lint:
	@test -n "$(RTL)" || { echo "lint: no RTL found"; exit 1; }
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTITOP -Wno-fatal --timing \
	  $(CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(RTL) $(MODELS)

model:
	$(MAKE) -C model model
