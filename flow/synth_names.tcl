# Register names in synthesis

# Map register arrays to flops while they still have their RTL shape. The
# memory passes of synth widen and pad them (hash_count, 16 words of 9 bits,
# became 2 words of 72), and the flops then took element indices that name
# other registers of the RTL.
# The memory passes run here without widening and without moving output
# registers into read ports, so the names stay. Port sharing must run before
# the map: without it every write port put one more mux in front of each
# word (rxtl_order_arb had 14,798 muxes against 7,232), and the whole
# netlist lost about 40 ps before placement.
yosys proc
memory -nowiden -nordff
