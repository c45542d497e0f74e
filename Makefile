SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8

.PHONY: all test model signoff early check-floorplan clean

all: place

test:
	signoff run signoff/cre.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/test

include tools/tools.mk

clean:
	rm -rf $(BUILD)/cre
