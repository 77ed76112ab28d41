# Reset-domain crossings of the routed layout

# Keep the including Makefile's default goal
reset_domains_default_goal := $(.DEFAULT_GOAL)

# Each reset is judged in the other clock's domain. A reset of pclk alone clears the clk halves of the crossings
# at once, and the specification accepts that the command registers clk_controls and armed and the handshake's
# held words take values from them.
# An accepted entry gives the reset, the clock, a register pattern and the reason, in braces.
RESET_DOMAINS := $(CHECKS)/reset_domains
RESET_DOMAINS_FINAL ?= $(CHECK_FINAL)
RESET_DOMAINS_SPARES ?=
RESET_DOMAINS_TIMEOUT ?= 900
RESET_DOMAINS_JUDGED := rst_n pclk preset_n clk
reset_domains_resend := {the resend after every link reset writes it again}
reset_domains_held := {a held word of the access handshake, read only after the next command or reply loads it again}
RESET_DOMAINS_ACCEPTED ?= preset_n clk u_regs.clk_controls* $(reset_domains_resend) \
	preset_n clk u_regs.armed $(reset_domains_resend) \
	preset_n clk u_regs.u_access_handshake.request_data* $(reset_domains_held) \
	preset_n clk u_regs.u_access_handshake.reply_hold* $(reset_domains_held)
RESET_DOMAINS_CASE_FINAL ?=
RESET_DOMAINS_ECO3_CASE_FINAL ?=
RESET_DOMAINS_CASE_MESSAGE := ^RESET DOMAINS FAIL rst_n into pclk [1-9][0-9]* findings

# Trace the resets of a layout: $(call reset_domains_run,FINAL,OUTPUT,SPARES)
reset_domains_run = mkdir -p $(2) && CHECK_DB=$(1)/match_finder.odb CHECK_NETLIST=$(1)/match_finder.v \
	CHECK_SDC=constraints/func.sdc CHECK_OUTPUT=$(2) CHECK_SPARES='$(3)' CHECK_JUDGED='$(RESET_DOMAINS_JUDGED)' \
	CHECK_ACCEPTED='$(RESET_DOMAINS_ACCEPTED)' \
	timeout $(RESET_DOMAINS_TIMEOUT) $(call measure_layout,scripts/reset_domains.tcl,$(2)/run.log); \
	status=$$?; grep '^RESET DOMAINS' $(2)/run.log || echo "checks: FAIL no verdict in $(2)/run.log"; \
	test $$status -eq 0 && grep -q '^RESET DOMAINS PASS' $(2)/run.log

# The ECO 3 revision's new registers lie on spare flip-flops, which the spare report names.
check-reset-domains-eco3 check-reset-domains-eco3-case: RESET_DOMAINS = $(CHECKS)/reset_domains_eco3
check-reset-domains-eco3: RESET_DOMAINS_FINAL = $(BUILD)/eco3/final
check-reset-domains-eco3: RESET_DOMAINS_SPARES = $(RESET_DOMAINS_FINAL)/../reports/eco_spares.rpt
check-reset-domains-eco3-case: RESET_DOMAINS_CASE_FINAL = $(RESET_DOMAINS_ECO3_CASE_FINAL)
check-reset-domains-eco3-case: RESET_DOMAINS_SPARES = $(RESET_DOMAINS_CASE_FINAL)/../reports/eco_spares.rpt

.PHONY: check-reset-domains check-reset-domains-eco3 check-reset-domains-case check-reset-domains-eco3-case

check-reset-domains check-reset-domains-eco3:
	@rm -rf $(RESET_DOMAINS)
	@echo "checks: reset domains of $(RESET_DOMAINS_FINAL)"
	@$(call reset_domains_run,$(RESET_DOMAINS_FINAL),$(RESET_DOMAINS),$(RESET_DOMAINS_SPARES))

# The cases take layouts of release 1.4, whose pclk halves of the crossings took the clk reset at once.
check-reset-domains-case check-reset-domains-eco3-case:
	@test -n "$(RESET_DOMAINS_CASE_FINAL)" || { echo "checks: FAIL name a layout of release 1.4 for $@"; exit 1; }
	@rm -rf $(RESET_DOMAINS)_case
	@echo "checks: reset domains of $(RESET_DOMAINS_CASE_FINAL), which must fail"
	$(call expect_failure,( $(call reset_domains_run,$(RESET_DOMAINS_CASE_FINAL),$(RESET_DOMAINS)_case,$(RESET_DOMAINS_SPARES)) ),$(RESET_DOMAINS)_case/run.log,$(RESET_DOMAINS_CASE_MESSAGE))

.DEFAULT_GOAL := $(reset_domains_default_goal)
