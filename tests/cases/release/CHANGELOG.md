# Changelog

## 2.0 (not yet released)

Release {{release}} is the {{range}} build, with `VERSION` {{version}}. The
committed seed reaches {{memory_mhz}} MHz on the memory clock at {{commit}},
and the testbench covers {{coverage}} % of the lines. In `full_ring` capture
resumes at count {{ring_resume}} after {{ring_missed}} missed pictures.

## 1.0

The first release.
