# Changelog

## 1.0

The committed seed reaches {{memory_mhz}} MHz on the memory clock at {{commit}}, and the
testbench covers {{coverage}} % of the lines.
