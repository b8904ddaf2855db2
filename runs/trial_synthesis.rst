Trial synthesis and the number of neurons
=========================================

The first synthesis of the whole design at full size (``NEURONS = 256``, ten
macros, flow/synth.tcl, Yosys, mapped to sky130_fd_sc_hd) gave 32,077 cells with
5,117 flops and 524 clock gates. A later synthesis of the same design before
the clock-gate change gave 31,423 cells (the heap engine had moved on in
between).

The requirements estimate about 34,000 cells and let the architects choose 192
to 256 neurons after trial synthesis. Every smaller setting moves further from
34,000, so ``NEURONS`` stays at 256. The estimate is corrected to the measured
count rather than padded.

Grouping the cache and count clock gates for idle power (idle_power.rst) added
load enables to every entry and brought the count to 38,274 cells (277,326 um2
at the slow corner, before scan replacement). This is the current figure.

The locked planned size in the limits (68,000 cells) is twice the requirements'
estimate. It is listed in signoff/pending as a limit that misstates the
requirements. It does not fail anything, because the size check allows 1.5 times
the planned size.
