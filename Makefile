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
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTITOP --timing \
	  -y $(CELLS) $(RTL) $(MODELS)

model:
	$(MAKE) -C model model
