DOC_DIR ?= doc
DOC_TEST = $(BUILD)/doc

.PHONY: doc-check doc-check-selftest
TEST_TARGETS += doc-check doc-check-selftest

doc-check:
	$(PYTHON) scripts/check_docs.py $(DOC_DIR)

# each planted fault must add exactly its own problem to the manual's count
doc-check-selftest:
	rm -rf $(DOC_TEST)
	mkdir -p $(DOC_TEST)
	$(PYTHON) scripts/check_docs.py $(DOC_DIR) > $(DOC_TEST)/clean.log || true
	grep -q '^doc-check: [1-9][0-9]* files' $(DOC_TEST)/clean.log

	cp -r $(DOC_DIR) $(DOC_TEST)/markup
	printf '\nBroken *emphasis\n' >> $(DOC_TEST)/markup/index.rst
	! $(PYTHON) scripts/check_docs.py $(DOC_TEST)/markup > $(DOC_TEST)/markup.log
	grep -q 'index.rst:.*Inline emphasis start-string without end-string' $(DOC_TEST)/markup.log
	test $$(wc -l < $(DOC_TEST)/markup.log) -eq $$(( $$(wc -l < $(DOC_TEST)/clean.log) + 1 ))

	cp -r $(DOC_DIR) $(DOC_TEST)/orphan
	printf 'Orphan\n======\n\nText.\n' > $(DOC_TEST)/orphan/orphan.rst
	! $(PYTHON) scripts/check_docs.py $(DOC_TEST)/orphan > $(DOC_TEST)/orphan.log
	grep -q 'orphan.rst: not reached from index.rst' $(DOC_TEST)/orphan.log
	test $$(wc -l < $(DOC_TEST)/orphan.log) -eq $$(( $$(wc -l < $(DOC_TEST)/clean.log) + 1 ))
	@echo "doc-check-selftest: both planted faults caught"
