r23: the 'tool:' row tried again on a new machine
=================================================

r23 changed no RTL, constraint, flow or layout setting. At commit 7d4adee, in an
empty build folder, ``make memories`` and ``make layout`` rebuilt the 900 MHz
grade's layout, whose ``final.def`` has the SHA-256 that
``handoff/release-1.1.1/final_def.sha256`` holds (8d68c370...), so the layout is
release 1.1.1's byte for byte. ``signoff run signoff/kohala_ob.toml -j 4 --only
drc --out build/retry_drc`` (signoff 1.6d) then gave r14's result again:

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 1435 s
           fail rule/M4.S.2: 238 of 'Min. horizontal spacing between M4 : 40nm' at
           (185.73, 70.09) in kohala_ob, (185.73, 69.66) in kohala_ob, ...
           note: the deck ran on 69 of the die's 345 windows; --seed draws others
           note: 85937 markers lie in 13 rules that stock blocks break too, and are not judged

``make check-macro-spacing DRC_MARKERS=build/retry_drc/drc/violations.txt``:

.. code-block:: text

   fakeram7_128x64: 34 gaps under 40 nm in its own LEF, 816 in the placed macros
   M4.S.2: 238 markers, 238 inside a macro's own gap
   MACRO SPACING PASS

The row stays in ``signoff/pending`` of every configuration with its reason
unchanged. Only the 900 MHz grade's default draw was run; the other
configurations and other seeds were not drawn again.

The sign-off command's notes on closing say that a partition's timing view for
each corner is written in a run of its own. ``flow/timing_model.tcl`` was read
again: it loads one corner a session (``MODEL_CORNER``), as r14 found, so
nothing changed.
