handoff-3: the respin's views from a first respin database
==========================================================

The respin's ECO targets made a first final database and GDS of the respin
(fade hold and its status bit on spare cells) in their own build folder, on a
base layout of their own. Copies of the two files were given to the respin
half of the hand-off target, ``make handoff-respin THREADS=2`` with
``RESPIN_GOAL`` empty and ``RESPIN_ODB``, ``RESPIN_GDS`` and ``HANDOFF``
pointing at the copies and a scratch folder. It wrote every view in 134 s.

The spare map's rule found 24 spare cells in use in 17 groups. They are
exactly the 24 cells that the ECO script listed as wired: five gates and one
flop of the change and 18 repeaters on its long nets. The pin order of
the respin database gives every pin the same side, layer, order and centre as
the committed base file. Its antenna columns differ, because the base layout
under this respin was not the one of ``handoff-1``.

Not done: the respin's sign-off had not run, so there is no timing summary of
it, and neither the map nor the views of this respin are committed. Both wait
for the respin on the base layout that closure settles.
