.. ----------------------------------------------------------------------------
.. top-hold-gap.rst : flow against sign-off hold at result_ready
.. ----------------------------------------------------------------------------

=============================================
Top Hold at ``result_ready``: Flow and Sign-off
=============================================

1. Question
===========

On the release run's top (commit ``bce7f14``), the flow's final report read
hold at FF from ``result_ready`` into ``u_result_port.result_data[0]`` at
+17.9 ps, and sign-off at +0.5 ps. On the late change's assembly the same
end read +16.6 ps in the flow and -0.36 ps in sign-off. The flow's fix stage
therefore left the end without repair.

2. Method
=========

The routed top of the release run was timed at FF in functional mode by
four sessions of the layout tool, each reading the flow's constraints after
the tree as every flow stage does. They differ in two ways only: whether the
slow corner was loaded beside the fast one, as in the flow, and which
parasitics were read, the flow's own extraction (``final.spef``) or the one
that sign-off wrote for the same database (its ``FF.spef``). The scripts
were scratch sessions and are not kept in the project.

3. Result
=========

The table below gives the launch reference, the capture clock at the end
register and the hold slack of each session, beside sign-off's figures.

===================  ==============  =======================  ==============  =========
parasitics           corners loaded  reference register       capture clock   hold
===================  ==============  =======================  ==============  =========
flow extraction      SS and FF       ``data_register[21]``    384.7 ps        +17.9 ps
                                     at 323.8 ps
flow extraction      FF              ``data_register[179]``   384.7 ps        +10.4 ps
                                     at 316.3 ps
sign-off extraction  SS and FF       ``data_register[21]``    401.3 ps        -0.3 ps
                                     at 323.3 ps
sign-off extraction  FF              ``data_register[179]``   401.3 ps        -8.4 ps
                                     at 315.1 ps
sign-off             FF              ``data_register[89]``    401.2 ps        +0.5 ps
                                     at 323.9 ps
===================  ==============  =======================  ==============  =========

The gap has two parts:

- Extraction, 16.5 ps. With sign-off's parasitics the capture clock reaches
  the result port 16.5 ps later, and the launch reference 1 ps later. The
  delay is gained on the long east trunk of ``clk`` (the middle and east
  repeaters and the first result-port delay buffer), where sign-off's
  extraction gives more coupling capacitance. The trunk's middle net, for
  example, carries 44.8 fF in the flow's extraction (17.3 fF of it coupled)
  and 49.7 fF in sign-off's (21.3 fF coupled).
- Launch reference. The input delay is taken from the clock pin of the
  register nearest the mean arrival of ``clk``, and that register is chosen
  in each session from its own arrivals. The flow's session with both
  corners picks one at 323.8 ps, a session with FF alone one at 316.3 ps,
  and sign-off one at 323.9 ps. The flow's pick is within 0.1 ps of
  sign-off's, so this part nearly cancels here, but it can move a port's
  hold by about 8 ps either way.

The flow's hold at that end is therefore optimistic mainly because its
extraction reads the east clock trunk about 16 ps faster than sign-off.
Two more sessions with FF alone timed every hold end of the top with each
extraction. Over the 14,219 ends the flow's extraction reads hold 3.8 ps
better on average. The largest differences are at the result port's
registers behind ``result_ready`` (up to 19.2 ps) and at the partition pins
of ``u_tuple4`` to ``u_tuple7`` (19 to 22 ps on average, up to 37 ps), whose
clocks run the east trunk. Those partition pins keep 36 ps or more with
either extraction, so only the result port's ends come near zero.

4. Action
=========

The late change's assembly buffers the registers behind ``result_ready``
whose hold the flow reads under 20 ps, a margin that covers the 16.5 ps of
extraction (commit ``0372e65``). The frozen top was not changed, since it
signs off at +0.5 ps. Timing the fix stage's hold repair on an extraction
made as sign-off makes it would remove the gap. It was not tried.
