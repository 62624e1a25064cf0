# SURVIVING CONTROL MUTANT OF THE TOP
# Sign-off's mutant 97 loads 1 into the result_valid register of the source port search whenever reset is off.
# The rule makes it from copies of the RTL and proves the top with it equivalent to the real RTL. The copy of
# the L4 classifier points only its source port search at the mutated module. MUTANT_RESULT=1'b0 gives a
# mutant that is not equivalent, on which the proof must fail.
MUTANT_DIR     = $(BUILD)/checks/mutant_proof
MUTANT_RESULT ?= 1'b1
MUTANT_REAL    = $(call rtl_files,mashhad_pcl)
MUTANT_FILES   = $(patsubst rtl/l4_classifier.sv,$(MUTANT_DIR)/l4_classifier.sv,\
                   $(patsubst rtl/port_search.sv,rtl/port_search.sv $(MUTANT_DIR)/port_search_mutant.sv,$(MUTANT_REAL)))
MUTANT_BOXES   = $(call memory_libs,mashhad_pcl) $(foreach lib,$(call kit_libs,RVT,TT),$(if $(findstring _SEQ_,$(lib)),$(lib)))

.PHONY: mutant-proof
mutant-proof:
	@rm -rf $(MUTANT_DIR)
	@mkdir -p $(MUTANT_DIR)
	@{ sed -e 's/^module port_search$$/module port_search_mutant/' \
	    -e "s/result_valid <= chain_lookup\[LEVELS+1\];/result_valid <= $(MUTANT_RESULT);/" \
	    rtl/port_search.sv > $(MUTANT_DIR)/port_search_mutant.sv; \
	  sed -e '/^  port_search #($$/{N;N;N;s/port_search\( #(.*) u_source_port (\)/port_search_mutant\1/}' \
	    rtl/l4_classifier.sv > $(MUTANT_DIR)/l4_classifier.sv; \
	  diff rtl/port_search.sv $(MUTANT_DIR)/port_search_mutant.sv; \
	  diff rtl/l4_classifier.sv $(MUTANT_DIR)/l4_classifier.sv; \
	} > $(MUTANT_DIR)/mutation.diff 2>&1 || true
	@{ test $$(grep -c '^> ' $(MUTANT_DIR)/mutation.diff) -eq 3 || { echo "mutant proof: mutation not made"; false; } && \
	  MUTANT_DIR=$(MUTANT_DIR) MUTANT_REAL_FILES="$(MUTANT_REAL)" MUTANT_FILES="$(MUTANT_FILES)" \
	  MUTANT_BOXES="$(MUTANT_BOXES)" sh scripts/mutant_proof.sh; \
	} > $(MUTANT_DIR)/proof.log 2>&1; echo "exit status $$?" >> $(MUTANT_DIR)/proof.log
	@grep '^> ' $(MUTANT_DIR)/mutation.diff || true
	@grep -E '^(mutant proof|[a-z]+: [0-9]+ clock gates)' $(MUTANT_DIR)/proof.log || true
	@$(call check_verdict,MUTANT PROOF,$(MUTANT_DIR)/proof.log,MUTANT PROOF PASS)
