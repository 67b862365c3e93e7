# Register names in synthesis

# Map register arrays to flops while they still have their RTL shape. The
# memory passes of synth widen and pad them (hash_count, 16 words of 9 bits,
# became 2 words of 72), and the flops then took element indices that name
# other registers of the RTL.
yosys proc
memory_collect
memory_map
