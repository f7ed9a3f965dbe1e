Cell count and transform length
===============================

The first full synthesis (``make outline``, run ``first_layout``) gave 126,636 cells, of which
65,868 were synthesis buffers, so 60,768 cells of logic and 1,028,478 um2 with every flop a
scan flop. The sign-off run on ``base`` counts 61,334 logic cells against the planned 64,000.

The transform stays at 256 points, the planned length. The cells are spread over the whole
chain: the generic synthesis of each unit gave about 14,100 cells for ``fft_pipe``, 11,500 for
the resampler, 7,000 for the peak sort, 5,200 for the zoom reader and 4,400 for the code
multiply. A 128-point transform would remove one butterfly pair and one twiddle multiplier,
roughly 3,000 to 4,000 cells, and halve the block to 64 samples, which changes the record,
the schedule and the latency budget. It was not tried. At 256 the count lies under the planned
64,000, and no length between 128 and 512 would bring it near 32,000.

RTL freeze
----------

The RTL is frozen at commit ``9647195`` (resampler cut by delay), after the register cuts
that the stage slack runs called for and the candidate-port fix that the first tree's timing
called for. The frozen outline is the die of 2330.40 x 1466.64 um (3.418 mm2) and the core of
2310.24 x 1443.96 um (3.336 mm2).

Two later RTL changes had reasons from reports. Commit 1c5fa30 (second cut by delay) answered
the routed stage slack spread of 5.22 ns on ``r2``, and commit 181a76e (one carry chain in the
halving butterflies, bits moved between the rotator's and twiddle 3's cycles, the Farrow v2
level moved) answered the spread of 1.605 ns at the tree of 244de31. Neither changed a port,
a memory, the latency or the outline. The RTL is now frozen at 181a76e, with the same outline.
A later RTL change needs a reason from a report, a review or a failing test.
