# LATENCY ON THE FINAL NETLISTS
# The bench's latency run on the top's final netlist with the slice's final netlist in every slice instance. LATENCY_RUN
# names the runs that built them, for example make latency-netlist LATENCY_RUN="top run 10 with slice run 9".
.PHONY: latency-netlist latency-netlist-selftest
LATENCY_RUN ?=

latency-netlist:
	scripts/latency_netlist --pending signoff/pending $(if $(LATENCY_RUN),--run "$(LATENCY_RUN)")

# An extra register stage behind every slice's result bus must fail the bound
latency-netlist-selftest:
	scripts/latency_netlist --selftest
