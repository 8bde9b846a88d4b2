Bench mutants
=============

``signoff run signoff/rvc_slice.toml --only mutants -j 6`` on commit ec1f56a caught enough
mutants to pass the check but left four survivors::

    survivor 29 (all): rtl/rvc_bank.sv:114: 'spoke_waiting & ~grant_spoke' stuck at 0
    survivor 97 (control): rtl/rvc_spoke_write.sv:241: u_spoke_a.drop_count[13] stuck at 0
    survivor 105 (control): rtl/rvc_compositor.sv:354: bit 0 of a constant inverted in
        'radar_bank[radar] == 2'(bank)', in the logic of u_bank_5.rd_en
    survivor 109 (control): rtl/rvc_bank.sv:152: u_bank_0.clear_accept inverted as the
        condition of 'end else if (clear_accept) begin', in the logic of u_bank_0.sweep_all

Each showed a gap in the bench, and the design was left as it was:

* 29 loses a spoke word that waits behind a decay operation. The decay run now writes every
  word of bank 2 during a pass with steps of 1 and checks the bank contents in full.
* 97 needs more than 8,192 dropped words. The spoke run now drives the drop counters to
  saturation at 0xFFFF, reads them on the way and clears them with word and byte writes.
* 105 reads radar B's bank 1 at the wrong times, which radar A had covered. The display run
  puts radar B on top, with a column offset that starts lines in its bank 1 and bank 3 columns.
* 109 makes the initial clear clear only the cells of the last scroll clear. The SRAM model
  now powers up with random words, and the scroll run ends with partial clears, a core reset
  and a check that every word shows level zero before any spoke word.

On commit 85e545d ``--only lock,design,bench,coverage,mutants`` passed with no survivor: 49
caught, one hang counted as caught, three set aside by the tool's rule and two proved
equivalent. Coverage is 99.2% of lines and 98.6% of branches. The twelve runs take 30 to 33 s
together, against 40 s, mostly for the 65,535 dropped words of the spoke run.

Frame start in mid-word
-----------------------

A chart source that raises ``chart_sof`` on a word without ``chart_sol`` starts the frame in
mid-word. Up to commit 269846b the compositor issued no port-1 read at that word, so the rest
of the radar word showed the word captured before the frame start, with its old level-zero and
transparent decisions. The display run now ends with three such frame starts at pixel 400 (cell
2 of word column 22), after a core reset and with palettes that give each level of each radar
its own colour: from display row 3, from line 97 (no port-1 read since line 95), and with
``clear_all`` written to ``SCROLL_A`` before the frame start. On a copy of the tree with the RTL
of 635af1c the display run failed with 10 bad pixels, for example::

    BENCH FAIL 1458573.9 ns cycle 109388: cycle 109260 pixel line 0 column 400: got 4b3b49, ...
        radar A bank 2 address 5 cell 2 levels 88 radar B bank 6 address 5 cell 2 levels 11
    BENCH FAIL 10 failures in run display

Two of the twelve deciding pixels passed there only because their random trail word was opaque
(alpha 15, one word in 16), which hides both radars. A case would go unseen only if all four of
its pixels drew an opaque trail word.

While this test was written, the ``SCROLL_x`` values of the scroll, scroll_hold, backpressure
and display runs were found to put the direction and ``clear_all`` flags in the reserved bits
15 to 13 instead of bits 18 to 16, so those runs had moved forwards only. With the flags in
place (commit 75fae6f) every run passes, and branch coverage rose from 98.64% to 98.98%
(``row_backward`` is now taken).

``signoff run signoff/rvc_slice.toml --only lock,design,bench,coverage,mutants -j 6`` on
75fae6f passed: 30 of 30 mutants caught over all modules and 20 of 20 in control logic (two
proved equivalent, three set aside by the tool's rule), 99.25% of lines and 98.98% of
branches, 27.6 s of simulation for the twelve runs. The one mutant drawn in
``rvc_compositor_address`` (``expose_active`` stuck at 1) was caught by backpressure seed 2.
The draw did not take the new read term, whose loss the display run catches as shown above.

Write buffer count at the frame mark
------------------------------------

``rvc_spoke_write`` counts the words it holds (skid buffer, FIFO and dispatch register) in
``held_count``, and the scroll unit's frame mark copies that count into ``before_count``, the
number of words that must still go before the scroll clear. With the line ``held_count <=
held_count_next;`` removed the count stays at zero, so the mark loads only the words accepted
less those leaving in the mark's own cycle. The queued words are then written after the clear,
or, when more words leave than enter in that cycle, the count wraps to 31 and later words go
before it. Every run passed with this fault on commit ec7e7b1.

Copies of that tree with and without the fault, each with a print at each frame mark, showed
why. The fault changed the count at two of the scroll run's ten marks (six updates, four of
them on both radars). In the case with a full spoke FIFO the mark loaded 0 against 18. There
every word goes to bank 1, and the move from column 4 to 12 exposes memory columns 4 to 11, so
only word column 1, one word in 16, falls on exposed cells. At the move to column 152 each radar
loaded 1 against 3, so two random words of each went after the clear. The run's later updates
expose most cells again (radar B's with ``clear_all``) before any whole frame is judged, and no
judged pixel showed the late words.

The scroll run now ends with a core reset and 40 spoke words per radar on exposed cells, each on
a bank word of its own (radar A memory columns 0 to 7, radar B memory rows 0 to 3). Both updates
are written and the frame starts while the initial clear runs. Until the mark no word leaves a
write buffer, which is full, so no word enters or leaves in the mark's cycle and the fault gives
a count of zero against 18, whatever the cycle. The 18 words per radar accepted before the frame
start must be written before the clear and end at level zero, and the words accepted later keep
their levels. A frame after the masking has ended judges every bank word. Two bench-timing
checks keep the case meaningful, and each was seen failing in a scratch copy of the bench: with
no radar A word queued (``bench timing: radar 0 accepted no word before the frame start``) and
with the frame start delayed by 3,000 cycles, past ``init_done`` (``bench timing: no STATUS poll
after the frame start saw init_done low``).

On a copy of the tree with the fault the scroll run failed with 584 failures, the first one::

    BENCH FAIL 1725027.2 ns cycle 129371: cycle 129243 pixel line 8 column 744: got 76e659,
        ... radar A bank 0 address 32 cell 0 levels 00 masked ... [radar A traffic: spoke mask f
        levels 8114 at 126784; clear cells 1111 in 126937..126957;]

The other eleven runs passed there. With radar A's update left unchanged in a scratch copy of
the bench, radar B alone failed 215 times. On the unchanged RTL all twelve runs pass, and the
run's note gives 18 words accepted before the frame start for each radar. The scroll run now
simulates 2.19 ms instead of 1.69 ms, and the twelve runs together about 15.6 ms instead of 15.1
ms (the last note of each run). Their wall time was not measured on a quiet machine. With a
layout run on eight threads alongside, ``rtl_simulation_s`` read 35.6 and 36.3 s for the new
bench and 24.5 and 42.7 s for the old one within the same hour.

In gate simulation the new case passes as well. ``make signoff`` of e78e467, in the clean clone
of ec7e7b1 after its own run, so that every layout stage was found unchanged, ran every bench
run on the synthesized and the final netlist from three random starts and from all ones
(``gatesim 24 of 24 items passed``), and each scroll run on the final netlist noted 18 and 18
words accepted before the frame start.
