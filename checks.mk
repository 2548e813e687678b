# PROJECT CHECKS
CHECKS_DIR := build/checks

.PHONY: checks checks_bad

checks:
	@mkdir -p $(CHECKS_DIR)

checks_bad:
	@mkdir -p $(CHECKS_DIR)/bad
