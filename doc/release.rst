Release 1.0
===========

Release 1.0 hands the macro ``cisticola_attn``, with ``PIPES`` = 2, to chip integration.
The integration notes say how to place, clock, power and feed four abutted instances.

Source and sign-off
-------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - commit
     - bc4cd4b
   * - RTL
     - frozen at 2d9528f (plan, section RTL freeze)
   * - sign-off run
     - ``make release`` in a clean checkout of bc4cd4b: SIGNOFF PASS, 28 checks passed, and every own check passed (run 6)
   * - views
     - ``build/cisticola_attn/views`` of that run

The release run is made from a clean checkout of the release commit:

#. ``make signoff`` rebuilds the block to GDS and views, runs the sign-off command with ``--record`` and then our own checks, bad inputs included (``make check-negatives``).
#. ``make release-record RELEASE_TABLE=runs/release_views.rst`` writes the table of views below. ``make release`` runs both steps.

The table and ``runs/signoff.csv`` of that run are committed after it.

Views
-----

Each view is listed with its size and SHA-256.

.. include:: ../runs/release_views.rst

Pending
-------

``signoff/pending`` is empty.

Known limits
------------

- The SRAM macros have a typical timing view only. Every slack of a path into or out of a macro, the Liberty models' SRAM paths and the array check rest on it and are estimates (integration notes, section Estimates).
- The SRAM power is what their Liberty states, so the power and IR drop figures are estimates.
- The kit's extraction rules hold one corner, so the SPEF files of SS, TT and FF carry the same parasitics.
- The four-instance array was timed from the timing models alone, not flat from the netlists and parasitics.
- The port budgets assume that the chip clocks the registers around the array at the block's mean clock arrival (integration notes, section Clocks).
- The LEF abstract carries no antenna data, and the kit has no antenna rules.
- The GDS holds the date on which it was written, so its checksum differs between rebuilds of one layout. A second build of the same layout matched the ten other views byte for byte, and its GDS differed only in the date stamps of the library header and its 190 structures.
- Three mutants of the sign-off check survive. The proofs of ``make formal``, added after the release commit, show that none of them changes an output in functional mode (plan, section Verification).
