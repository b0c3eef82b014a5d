Revision 2 cases
================

The revision 2 testbench reads the case folders here in place of those of the
same name in ``tests/cases``. Only ``cfg_reset`` differs. Its first
configuration reset cuts a read of STATUS while stalled result words wait in
the result unit, so the read returns RUNNING and RESULTS (``0xA``) where
revision 1 returns RUNNING alone (``0x2``).

The files are written by the model's case generator and must not be edited.
Regenerate them with::

    python3 model/gen_cases.py --revision 2

The model's unit tests check that they match the generator's output.
