Repeated loads in the refills run
=================================

Survivor 31 of the partition's draw (run records 022 to 024) holds the odd
refill request of lane 1 back a cycle even when no even request waits
(``other_first`` stuck at 1). At a load that asks for both halves again,
the late half and the next half then become valid in the same cycle, the
dump link's round robin usually takes the even one first, and the code
server, whose word still stands at the late half, drops it for its parity.
The channel begins a batch later, with no flag. No run of the testbench
made a load ask for both halves of a linear code again, so nothing saw it.

Check
-----

``+test=refills`` now ends, after its probes, with a phase of its own
(``repeated_requests`` in the testbench):

- Every channel is stopped. The lane 0 and lane 1 channels of all 16 slots
  of all four bands, 128 in all, are then started on linear codes with
  their late tap in the last half (odd), at 0.12 chips a sample from the
  start of the half, so that no crossing asks for a refill for about 230
  samples. Their ``LFSR_WRITE`` words go first and the ``CHAN_START``
  packets follow back to back, so that the requests overflow the queues at
  the code server.
- A start whose late request is dropped has neither half, and its second
  load asks for both again, late half first. At most four requests a slot
  and band then meet queues that serve five a slot, so none may be dropped:
  ``CODE_DROPPED`` must not move from 400 cycles after the last start until
  four batches later.
- The run fails if no request of the starts was dropped, since the phase
  would then test nothing.

Placed before the probes, the phase moved the probes' timing: their
``LFSR_WRITE`` of another generation, 45 cycles after the start, then
dropped one request on three bands. It therefore comes after them.

Runs
----

``tests/cases/bench_request_order.patch`` is the mutant as a copy of the
RTL (lane 1 only, as drawn). In Verilator, built with the flags that the
sign-off command uses for the bench and run with ``+verilator+seed+1
+verilator+rand+reset+1``::

    RTL:     bench: 104 requests of the starts dropped; 64 of 64 lane 1 starts began, 144 to 297 samples after them, 64 more than a batch after them; 0 repeated requests dropped
             BENCH PASS
    mutant:  bench: 104 requests of the starts dropped; ... 4 repeated requests dropped
             BENCH FAIL 105189000: 4 requests that loads repeated were dropped at the code server

The RTL also passed with ``+verilator+seed+2`` to ``4`` and
``+verilator+rand+reset+2``, and the other ten runs passed unchanged. In the
simulator the RTL passed (88 requests of the starts dropped, none repeated)
and the mutant failed with 7; with the bench's own seed moved five ways
(copies outside the project) the RTL passed each time, with 86 to 108
requests of the starts dropped.

Earlier layouts of the phase were traced in Verilator at the code server's
queues (a monitor in a copy of the bench). With only lane 1 channels, with
lane 0 fillers whose ``LFSR_WRITE`` came with each start, or with the starts'
delays swept over 32 cycles, no lane 1 start lost its late request: each
band takes a start about as often as the server pops its queue, and every
pop admits the first request of the next start, which is the late one.
With the lane 0 fillers and every ``LFSR_WRITE`` ahead of the
``CHAN_START`` packets, 6 lane 1 starts lost it. Starting one band at a
time, tried in the simulator, dropped far fewer requests.

Sign-off command
----------------

``.ci/run`` passed with an empty ``HOME`` on a clean clone of ``fcb76a7``
in 20 min 18 s, while the release run shared the machine. Its ``make
check`` runs the sign-off command's ``lock``, ``design``, ``bench``,
``coverage`` and ``mutants`` groups on both levels::

    bb_band     mutants  all 93.333 % (28 of 30), control 75 % (15 of 20)
    isfahan_bb  mutants  all 100 % (30 of 30), control 95 % (19 of 20)

Mutant 31 is ``caught, test=refills``. The partition's draw still leaves
3 and 10 of the first draw, and 94, 98, 102, 104 and 109 of the control
draw, as analysed in run records 006, 009, 014 and 022. The bench's runs
took 51.6 s together for the partition (``refills`` 5.5 s, ``saturation``
26.5 s), on shared cores.

Not checked here
----------------

- Whether a given start's late request is dropped depends on the phase of
  the server's round robin to the starts, which the ports do not show. The
  check catches the mutant only while some lane 1 start loses its late
  request and the link then takes the even half first; a change of the
  design's timing can leave the phase testing nothing for that lane
  without failing.
- The request-read probes before it keep a margin of about one cycle
  against their 45-cycle window: with the phase's channels still running
  during the probes, or with the phase before them, band 0's probe read
  its second request late. The probes' reasoning is in run record 009.
