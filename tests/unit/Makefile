# Unit testbenches: every folder here with a Makefile is one unit

BUILD ?= $(abspath ../../build/unit)
UNITS := $(patsubst %/Makefile,%,$(wildcard */Makefile))

.PHONY: all $(UNITS)
all:
	@test -n "$(UNITS)" || { echo "unit: no unit testbenches found"; exit 1; }
	@failed=0; for unit in $(UNITS); do \
	  echo "unit: $$unit"; \
	  $(MAKE) -C $$unit BUILD=$(BUILD)/$$unit || { echo "unit: $$unit FAILED"; failed=$$((failed + 1)); }; \
	done; \
	echo "unit: $$(( $(words $(UNITS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0
