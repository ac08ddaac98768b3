113 Both levels against the release bars
========================================

Before the closing run we ran both levels with the release bars on the
layouts of commit ``a00aae6`` (top run 112, partition run 110)::

    signoff run signoff/xta_top.toml -j 8 --release --out build/signoff_release_try/xta_top
    signoff run signoff/xta_channel.toml -j 8 --release --out build/signoff_release_try/xta_channel

.. code-block:: text

   PASS  drc          3 of 3 items passed, 510 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS xta_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS xta_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults

The top took 10 minutes 54 seconds and the partition 7 minutes 36 seconds.
The record check compared the top's figures with the row that run 112
entered and found all 24 within their bounds.

At a release the command leaves the kit's extra DRC rules out for designs
of over 10,000 cells. The top's configuration now runs them in every whole
run, and they passed on the final layout in a run of their own::

    signoff run signoff/xta_top.toml -j 2 --only drc --out build/signoff_top_extra_final

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2172 s
         note: black boxes, not checked inside: xta_channel (passed in build/signoff/xta_channel/report.json)
         note: density was not checked

The extra rules took about 33 of its 36 minutes, on one core.
