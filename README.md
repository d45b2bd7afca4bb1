# Gyrfalcon-SACA

Gyrfalcon-SACA is the induced-sorting suffix-array tile of the indexing accelerator. It sorts
independent blocks of up to 1,024 byte symbols with four lanes and a shared recursion partition, and
returns each block's suffix array with its Burrows-Wheeler transform in arrival order. It is built
on ASAP7 for 900 MHz at the slow corner, in three levels: `saca_tile` (top), four `saca_lane` and
one `saca_recursion`.

The specification is in `doc/plan.rst` and `doc/interface.rst`, and the design review in
`doc/design_review.rst`.

## Status

Work in progress: the RTL, testbench, constraints and flow are being brought up. Nothing is signed
off.

## Tools

The project needs the `signoff` command, whose verdict SIGNOFF PASS is the only sign-off, and the
synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, with
OpenROAD, Yosys, Verilator, KLayout and the ASAP7 platform of OpenROAD-flow-scripts.

## Test

    make ci
