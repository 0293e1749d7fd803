# Layout tool for the flow

export OPENROAD_EXE ?= $(shell command -v laypnr)
