# Changelog

Release 1.0 has not yet passed its release run (`runs/release-runs.md`). The
figures of its entry are filled in by `tools/release_record.py` when it does.

## 1.0

The first release is the whole prototype on the LFE5U-85F-7 in the CABGA554
package: three channel lanes behind three 1080i ports, the SDR SDRAM picture
ring and the USB FIFO host link. It was built from commit {{commit}} in a clean
checkout by `make release` on {{date}}, and `runs/release-1.0.md` keeps its
record.

The committed seed {{seed}} meets every clock with no hold violation. The core
clock reaches {{core_mhz}} MHz against 50, the memory clock {{memory_mhz}} MHz
against 125, the pixel clocks {{pixel_mhz}} MHz against 74.25 and the FIFO
clock {{fifo_mhz}} MHz against 60. Of the four seeds, {{seeds_met}} meet every
check. The synthesized design takes {{LUT4}} LUT4, {{TRELLIS_FF}} flip-flops,
{{DP16KD}} block RAMs and {{MULT18X18D}} multipliers.

The bitstream is {{bitstream_bytes}} bytes long, with the SHA-256 digest
`{{bitstream_sha256}}`. A second place and route of the committed seed from the
same commit gave a bitstream {{repeat_identical}}.

The top-level testbench passes {{tb_passed}} of its {{tb_cases}} cases and
covers {{coverage}} % of the lines of `rtl/`. The smoke case passes on the
synthesized netlist, and the four-state run shows no unknown control output
after reset on either cell variant. At 1920 x 1080 every full-length case
passes on the board cells, the lanes analyze {{rate}} pictures per second
while all three ports capture, and the bus runs at {{bus_mean}} % efficiency
in the steady windows. In `full_ring` capture pauses at picture count
{{ring_pause}} with the ring full and resumes at count {{ring_resume}}, on both
cell variants.

The targets that are not met and the parts not yet built are listed under
known issues in the README.
