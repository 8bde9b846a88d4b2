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
