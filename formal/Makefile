# ---------------------------------------------------------------------------
# Makefile : crossing proof, its bench run and damaged copies
# ---------------------------------------------------------------------------
# Run from this folder (make -C formal), because the proof names its sources relative to it. Every
# target fails when its tool fails.

ROOT    ?= ..
OUT     ?= $(ROOT)/build/formal
RUNS    := $(abspath $(OUT))
SBY     ?= sby
PYTHON  ?= python3
COPY    := rtl tb tests scripts formal design.json

.PHONY: all prove cover ratio-limit bench faults

all: prove cover ratio-limit bench faults

# ===========================================================================
# Proof on the RTL
# ===========================================================================
prove:
	$(SBY) -f ctb_crossing.sby -d $(RUNS)/prove prove

# Each capture is reached, after power-up and after each reset alone, so the proof is not vacuous
cover:
	$(SBY) -f ctb_crossing.sby -d $(RUNS)/cover cover

# With hclk allowed above a third of clk_core the proof must fail: a stale acknowledge of a transfer
# cut by an hclk reset then completes the next read while its data changes
ratio-limit:
	mkdir -p $(RUNS)
	! $(SBY) -f ctb_crossing.sby -d $(RUNS)/ratio2 ratio2 > $(RUNS)/ratio2.log
	grep -q "DONE (FAIL" $(RUNS)/ratio2.log

# ===========================================================================
# Bench with the checks bound in
# ===========================================================================
bench:
	cd $(ROOT) && $(PYTHON) formal/crossing_bench.py --out $(RUNS)/bench

# ===========================================================================
# Damaged copies
# ===========================================================================
# Each copy must fail the proof, and with bench = yes the bench too, in the named check instance.
# The proof's log names the copy by its resolved path, which differs where the build folder is a link.
# Links among the copied folders (the ECO'd top's work folder links rtl/ to the patched copy) are copied
# as the files they point to.
# $(1) name, $(2) file under rtl/, $(3) sed expression, $(4) instance, $(5) bench run, or no
define fault
faults: fault-$(1)
.PHONY: fault-$(1)
fault-$(1):
	rm -rf $(RUNS)/fault-$(1)
	mkdir -p $(RUNS)/fault-$(1)
	cd $(ROOT) && cp -rL $(COPY) $(RUNS)/fault-$(1)/
	sed -i '$(3)' $(RUNS)/fault-$(1)/rtl/$(2)
	! cmp -s $(ROOT)/rtl/$(2) $(RUNS)/fault-$(1)/rtl/$(2)
	cd $(RUNS)/fault-$(1)/formal && ! $(SBY) -f ctb_crossing.sby -d ../prove prove > ../prove.log
	grep -q "Copy '[^']*/fault-$(1)/formal/../rtl/$(2)'" $(RUNS)/fault-$(1)/prove.log
	grep -q "DONE (FAIL" $(RUNS)/fault-$(1)/prove.log
	grep -q "failed assertion .*$(4).* at ctb_crossing_checks.sv" $(RUNS)/fault-$(1)/prove.log
	if [ "$(5)" != "no" ]; then \
	  cd $(RUNS)/fault-$(1) && ! $(PYTHON) formal/crossing_bench.py --out bench > bench.log && \
	  grep -q "$(5) .*FAIL.*Assertion failed in .*$(4)" bench.log; \
	fi
	@echo "fault-$(1): rejected as expected"
endef

# The register file takes a request that it has not synchronised
$(eval $(call fault,request,ctb_regs.sv,s/assign take = request_sync & /assign take = /,u_regs,test=workload))

# The register file clears its read data once the request has fallen, while the bridge may still capture
$(eval $(call fault,read-data,ctb_regs.sv,s/^      xfer_rdata <= read_value;/      xfer_rdata <= read_value;\n    end else if (!request_sync) begin\n      xfer_rdata <= 32'\''h0;/,u_ahb_bridge,test=workload))

# The bridge loads write data from the bus while its request is high; the bench's master holds
# HWDATA in wait states, as AHB-Lite requires, so only the proof can show it
$(eval $(call fault,write-data,ctb_ahb_bridge.sv,s/if (state == STATE_DATA) begin/if (state == STATE_DATA || state == STATE_WAIT) begin/,u_regs,no))

# ===========================================================================
# Surviving lane mutant
# ===========================================================================
# Sign-off's survivor in the lane output FIFO, proved equivalent under the packer's outputs on
# data bits 20 and 21 of entry 2, with entry 3's low 40 data bits proved 0. With the low 40 bits
# of the second word free, both checks must fail. Yosys writes the mutation into each run's
# src/mutation.ys, which must name the select at line 100.
.PHONY: mutant mutant-bit21 mutant-bit22 mutant-cover mutant-bad-outputs mutant-bad-entry3

mutant: mutant-bit21 mutant-bit22 mutant-cover mutant-bad-outputs mutant-bad-entry3
	@echo "mutant: equivalent on data bits 20 and 21 of entry 2, bad cases rejected"

# $(1) task, $(2) entry struct bit
define mutant_proof
mutant-$(1):
	$(SBY) -f lane_fifo_mutant.sby -d $(RUNS)/mutant-$(1) $(1)
	grep -q "^mutate -mode const0 .*-wire u_mutant.g_entry\[2\].move_data -wirebit $(2) -src ctb_lane_output_fifo.sv:100\." \
	  $(RUNS)/mutant-$(1)/src/mutation.ys
endef

$(eval $(call mutant_proof,bit21,21))
$(eval $(call mutant_proof,bit22,22))

mutant-cover:
	$(SBY) -f lane_fifo_mutant.sby -d $(RUNS)/mutant-cover cover

# $(1) task, $(2) assertion that must fail
define mutant_bad
mutant-bad-$(1):
	mkdir -p $(RUNS)
	! $(SBY) -f lane_fifo_mutant.sby -d $(RUNS)/mutant-bad_$(1) bad_$(1) > $(RUNS)/mutant-bad_$(1).log
	grep -q "DONE (FAIL" $(RUNS)/mutant-bad_$(1).log
	grep -q "failed assertion .*$(2) at lane_fifo_mutant.sv" $(RUNS)/mutant-bad_$(1).log
	@echo "mutant-bad-$(1): rejected as expected"
endef

$(eval $(call mutant_bad,outputs,outputs_equal))
$(eval $(call mutant_bad,entry3,entry3_low_zero))
