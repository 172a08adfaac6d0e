# Tool invocations of the flow, by step
include tools/bench.mk
include tools/synth.mk
include tools/layout.mk
include tools/checks.mk
include tools/power.mk
include tools/handoff.mk
