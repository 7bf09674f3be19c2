# SCAN SHIFT

SCAN_SHIFT := $(BUILD)/scan_shift
SCAN_SHIFT_KEY := own-scan-shift

# The bad netlist is the same database written with the SI pins of one flop
# in chain 1 and one in chain 2 swapped. The run must reach its simulation
# verdict and find chains wrong, so a missing tool or database is no catch.
check-scan-shift-bad:
	@mkdir -p $(SCAN_SHIFT); \
	status=0; scripts/check_scan_shift.sh tests/cases/scan_shift_bad/swap_links.txt \
		> $(SCAN_SHIFT)/bad.log 2>&1 || status=$$?; \
	sed 's/^/bad netlist: /' $(SCAN_SHIFT)/bad.log; \
	if [ $$status -eq 0 ] || ! tail -n 1 $(SCAN_SHIFT)/bad.log | grep -q ' chains wrong .*, miss $(SCAN_SHIFT_KEY)$$'; then \
	    echo "check-scan-shift: the check did not fail on the bad netlist"; exit 1; \
	fi

# A miss passes only when the check reached its verdict and signoff/pending
# lists the key.
check-scan-shift: check-scan-shift-bad
	@status=0; scripts/check_scan_shift.sh > $(SCAN_SHIFT)/design.log 2>&1 || status=$$?; \
	cat $(SCAN_SHIFT)/design.log; \
	if [ $$status -ne 0 ]; then \
	    if tail -n 1 $(SCAN_SHIFT)/design.log | grep -q ', miss $(SCAN_SHIFT_KEY)$$' && [ -f signoff/pending ] \
	            && awk '$$1 == "$(SCAN_SHIFT_KEY)" { found = 1 } END { exit !found }' signoff/pending; then \
	        echo "$(SCAN_SHIFT_KEY) is open, listed in signoff/pending"; \
	    else \
	        exit 1; \
	    fi; \
	fi

.PHONY: check-scan-shift check-scan-shift-bad
