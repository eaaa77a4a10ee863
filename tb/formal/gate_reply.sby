# ==============================================================================
# gate_reply.sby : reply cycle of the gate decision
# ==============================================================================
# Paths are taken from the repository root, where make runs sby.

[tasks]
released prove
reached cover
no_timing_late prove
timing_early prove

[options]
prove: mode prove
cover: mode cover
cover: depth 32
timeout 300

[engines]
prove: abc pdr
cover: smtbmc z3

[script]
read_slang --top gate_reply gate.sv gate_reply.sv
prep -top gate_reply

[files]
tb/formal/gate_reply.sv
released: gate.sv build/eco/source/rtl/top/gate.sv
reached: gate.sv build/eco/source/rtl/top/gate.sv
no_timing_late: gate.sv build/formal/gate_no_timing_late.sv
timing_early: gate.sv build/formal/gate_timing_early.sv
