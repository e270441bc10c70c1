# Kamacite-IBUF

Kamacite-IBUF is the oversubscription ingress buffer of a carrier-access aggregation
switch. It takes 64 ports of 25GbE, buffers their packets in 64-byte cells and sends them
to the switch fabric on two 256-bit credit-based uplinks at 900 MHz, a 3.5 to 1
oversubscription. Eight hardened slices (`ibuf_slice`, 13 SRAM macros each) serve eight
ports each and schedule them by two-level deficit round-robin; the top (`ibuf_top`) in the
spine between the two rows of slices chooses among the slices with min and max token
buckets. It is built in ASAP7.

The specification is [doc/plan.rst](doc/plan.rst), with the ports and registers in
[doc/interface.rst](doc/interface.rst).

## Status

Work in progress: the specification, the macro wrappers and the sign-off configuration
are in place; the RTL, testbenches and flow are being written.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only
`SIGNOFF PASS` is signed off. It also needs OpenROAD-flow-scripts with the ASAP7 platform,
Yosys with `read_slang`, OpenROAD, Verilator 5 and Python 3.11.

## Testing

```
make test
```

runs the lock comparison, the design rules and testbenches of both levels under
`signoff`, the mutants, the model comparison, the slice flow through global placement,
`signoff run --early` at both levels and the floorplan check. CI runs the same command.
