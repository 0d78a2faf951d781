SHELL := /bin/bash
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

BUILD := build

-include tools/tools.mk
-include model/model.mk
-include tb/tb.mk
-include flow/flow.mk
-include signoff/signoff.mk
