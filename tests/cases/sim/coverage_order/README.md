# coverage_order

Verilator 5.046 simulates this module wrongly when it is built with
`--coverage-line`. The select `slots[onehot_port(pick)]` reads a 71-bit
element at a bit offset that comes from a function call. Line coverage puts
counters into the function body, so the inlined call becomes a statement
expression, and the generated C++ computes the word index and shift of the
wide select from the offset's temporary before that statement expression
writes the temporary. Each load therefore takes the offset of the load before
it, and the first load takes the temporary's initial value. Elements of 65,
71, 72 and 96 bits show the fault, while elements of 64 and 128 bits and the
build without coverage do not, and Verilator 5.032 builds the same source
correctly (with a SIDEEFFECT warning). The walker loads its prefetch lookup
(`probe_entry <= prefetch[onehot_port(probe_pick)]`) in this form, which is
why prefetch_region_end fails in the coverage build only. `run.sh` builds the
module both ways with the flags of `sim_top.sh` and fails while the two
builds disagree. With `-i` the index is formed in a signal of its own first,
and both builds load every slot right.
