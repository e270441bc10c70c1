# Testbenches with RTL assertions, included by the top Makefile

ASSERTION_FOLDER = build/assertions
ASSERTION_FAILS = $(ASSERTION_FOLDER)/fails

.PHONY: test-assertions test-assertions-fails

# Run both levels' testbenches with assertions on
test-assertions:
	scripts/assertion_bench.py ibuf_slice
	scripts/assertion_bench.py ibuf_top

# Add one to the scheduler's registered head length in a copy of the RTL
test-assertions-fails:
	rm -rf $(ASSERTION_FAILS)
	mkdir -p $(ASSERTION_FAILS)
	cp -r rtl $(ASSERTION_FAILS)/rtl
	sed -i -e "s/\(selected_length <= upcoming_head_length\[14\*read_queue +: 14\]\);/\1 + 14'd1;/" \
	    $(ASSERTION_FAILS)/rtl/slice/scheduler.sv
	grep -F "+ 14'd1;" $(ASSERTION_FAILS)/rtl/slice/scheduler.sv
	if scripts/assertion_bench.py ibuf_slice --rtl $(ASSERTION_FAILS)/rtl --build $(ASSERTION_FAILS); then \
	    echo "assertion_bench passed a scheduler with a wrong head length"; exit 1; fi
	grep -E "Assertion failed.*registered head differs from the queue state" $(ASSERTION_FAILS)/*.log
	@echo "assertion_bench failed on the wrong head length, as it should"

# Announce one word fewer for each packet in the uplink multiplexer of a copy of the RTL
ASSERTION_TOP_FAILS = $(ASSERTION_FOLDER)/top_fails
.PHONY: test-assertions-top-fails
test-assertions-fails: test-assertions-top-fails
test-assertions-top-fails:
	rm -rf $(ASSERTION_TOP_FAILS)
	mkdir -p $(ASSERTION_TOP_FAILS)
	cp -r rtl $(ASSERTION_TOP_FAILS)/rtl
	sed -i -e "s/remaining <= words_qq;/remaining <= words_qq - 9'd1;/" $(ASSERTION_TOP_FAILS)/rtl/top/uplink_mux.sv
	grep -F "words_qq - 9'd1;" $(ASSERTION_TOP_FAILS)/rtl/top/uplink_mux.sv
	if scripts/assertion_bench.py ibuf_top --rtl $(ASSERTION_TOP_FAILS)/rtl --build $(ASSERTION_TOP_FAILS); then \
	    echo "assertion_bench passed an uplink multiplexer that announces too few words"; exit 1; fi
	grep -E "Assertion failed.*read-out word on uplink . in a cycle that no take announced" $(ASSERTION_TOP_FAILS)/*.log
	@echo "assertion_bench failed on the short announcement, as it should"
