BUILD ?= build
PYTHON ?= /usr/bin/python3
export BUILD PYTHON

.PHONY: all test release
all: test

include $(sort $(wildcard mk/*.mk))

test: $(TEST_TARGETS)
	@echo "all test targets passed: $(TEST_TARGETS)"

release: test $(RELEASE_TARGETS)
