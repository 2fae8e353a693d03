kind = "block"
kit = "asap7"

# PORTS, FUNCTIONAL MODE
# The ECO's stream budgets, on the same ports as the base's stream entry: every stream input
# (mf_*, gram_* and out_ready) at 450 ps and every stream output (mf_ready, gram_ready and the
# out_* outputs) at 495 ps. This file is included ahead of the locked base limits, so that its
# entry is the first to match these ports.
[[timing.port]]
name = ["mf_*", "gram_*", "out_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.495]
