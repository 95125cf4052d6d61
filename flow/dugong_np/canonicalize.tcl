# Register arrays as flip-flops

# Map every inferred memory to flip-flops before synthesis. Left as memories,
# the arrays are widened by opt_mem_widen, and memory_map then names the bits
# after the widened words, which reuses the RTL's names for other bits.
memory_collect
memory_map
