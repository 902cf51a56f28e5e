# RULES BENCH
# rules_tb's runs (ring_local, cu_timeout_write, egress_rate, egress_random, egress_rate_mixed,
# egress_lockstep, pad_order, cu_overload, cu_order, cu_own_order) for every seed of RULES_SEEDS,
# egress_rate and egress_rate_mixed for every seed of RULES_EGRESS_SEEDS, egress_random for
# RULES_EGRESS_RANDOM_SEEDS, cu_order for RULES_CU_ORDER_SEEDS and cu_own_order for
# RULES_OWN_ORDER_SEEDS, on rtl/ and on the patched copies of releases 2.0 and 2.1 at their own
# clk_core period. Each builds the bench with the kit's functional models, as the seed sweep does.
# An empty seed list takes the default of tb/rules.sh.
RULES_SEEDS ?= 1 2 3 4 5 6 7 8
RULES_EGRESS_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16
RULES_EGRESS_RANDOM_SEEDS ?=
RULES_CU_ORDER_SEEDS ?=
RULES_OWN_ORDER_SEEDS ?=
RULES_JOBS ?= 4
RULES_DIR ?= build/rules

.PHONY: rules-bench rules-bench-core100 rules-bench-core100-lp

rules-bench:
	RULES_SEEDS="$(RULES_SEEDS)" RULES_EGRESS_SEEDS="$(RULES_EGRESS_SEEDS)" \
	  RULES_EGRESS_RANDOM_SEEDS="$(RULES_EGRESS_RANDOM_SEEDS)" RULES_CU_ORDER_SEEDS="$(RULES_CU_ORDER_SEEDS)" \
	  RULES_OWN_ORDER_SEEDS="$(RULES_OWN_ORDER_SEEDS)" \
	  RULES_JOBS=$(RULES_JOBS) RULES_OUT=$(RULES_DIR)/rtl \
	  tb/rules.sh .

rules-bench-core100:
	$(MAKE) --no-print-directory core100-src
	RULES_SEEDS="$(RULES_SEEDS)" RULES_EGRESS_SEEDS="$(RULES_EGRESS_SEEDS)" \
	  RULES_EGRESS_RANDOM_SEEDS="$(RULES_EGRESS_RANDOM_SEEDS)" RULES_CU_ORDER_SEEDS="$(RULES_CU_ORDER_SEEDS)" \
	  RULES_OWN_ORDER_SEEDS="$(RULES_OWN_ORDER_SEEDS)" \
	  RULES_JOBS=$(RULES_JOBS) RULES_OUT=$(RULES_DIR)/core100 \
	  tb/rules.sh build/amux_core100/src

rules-bench-core100-lp:
	$(MAKE) --no-print-directory core100-lp-src
	RULES_SEEDS="$(RULES_SEEDS)" RULES_EGRESS_SEEDS="$(RULES_EGRESS_SEEDS)" \
	  RULES_EGRESS_RANDOM_SEEDS="$(RULES_EGRESS_RANDOM_SEEDS)" RULES_CU_ORDER_SEEDS="$(RULES_CU_ORDER_SEEDS)" \
	  RULES_OWN_ORDER_SEEDS="$(RULES_OWN_ORDER_SEEDS)" \
	  RULES_JOBS=$(RULES_JOBS) RULES_OUT=$(RULES_DIR)/core100_lp \
	  tb/rules.sh build/amux_core100_lp/src
