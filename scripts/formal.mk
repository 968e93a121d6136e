# ============================================================================
# formal.mk : mutant miter proofs outside CI
# ============================================================================

FORMAL_DIR     ?= build/formal
FORMAL_PROOFS  ?= $(filter-out tests/formal/tag_table/%,$(wildcard tests/formal/*/*.sby))
TAG_TABLE_EDITS = expiry_flag_5 expiry_flag_2
FORMAL_THREADS ?= 2
FORMAL_LIMIT   ?= 1800

.PHONY: formal formal-cases

# Each proof prints one line with its expected result, and a proof that
# does not give that result fails the target after the others have run
formal:
	@[ -n "$(FORMAL_PROOFS)" ] || { echo "FORMAL FAIL: no proof in tests/formal"; exit 1; }
	@failed=0; for proof in $(FORMAL_PROOFS); do \
	    WORK=$(FORMAL_DIR) FORMAL_THREADS=$(FORMAL_THREADS) FORMAL_LIMIT=$(FORMAL_LIMIT) \
	        scripts/formal.sh $$proof || failed=1; \
	done; \
	for edit in $(TAG_TABLE_EDITS); do \
	    mkdir -p $(FORMAL_DIR)/tag_table/$$edit; \
	    WORK=$(FORMAL_DIR)/tag_table/$$edit TAG_TABLE_EDIT=tests/cases/tag_table_$$edit.sed \
	        tests/formal/tag_table/prove.sh || failed=1; \
	done; exit $$failed

# Test cases: the case lines of each proof, mutations that must fail and
# rewrites that must be proven equal
formal-cases:
	@[ -n "$(FORMAL_PROOFS)" ] || { echo "FORMAL FAIL: no proof in tests/formal"; exit 1; }
	@failed=0; for proof in $(FORMAL_PROOFS); do \
	    WORK=$(FORMAL_DIR) FORMAL_THREADS=$(FORMAL_THREADS) FORMAL_LIMIT=$(FORMAL_LIMIT) FORMAL_CASES=1 \
	        scripts/formal.sh $$proof || failed=1; \
	done; \
	mkdir -p $(FORMAL_DIR)/tag_table/answer_flag_5; \
	EXPECT=FAIL WORK=$(FORMAL_DIR)/tag_table/answer_flag_5 TAG_TABLE_EDIT=tests/cases/tag_table_answer_flag_5.sed \
	    tests/formal/tag_table/prove.sh || failed=1; \
	exit $$failed
