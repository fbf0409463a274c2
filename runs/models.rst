Protocol models
===============

``make model`` at commit ``e1f2a07`` (4 threads each, C compiled with ``-O2
-mcx16``) ran both Murphi models to completion with no error.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
   * - ``model/messages.m``
     - 8,290,949
     - 15,497,718
     - 95 s
   * - ``model/pipeline.m``
     - 1,137,909
     - 8,590,288
     - 122 s

The message model also reports each of its five covers as hit (credits at
zero with a fill outstanding, a miss with no eligible way, fills returned out
of order, a writeback and a fill of one entry in flight together, a slot
reused). What each model leaves out is stated in its header and in the
specification, section "What the models check". The counterexamples found
while the rules were written came from copies of the models with the planned
rules (strict acceptance-order replay, retry only after installs, a fill while
the victim register is busy, a write buffer that hands out its oldest sector
to a write that overtook another, replay before install, and a victim read that
ignores the merge buffer); those copies are not kept in the repository.
