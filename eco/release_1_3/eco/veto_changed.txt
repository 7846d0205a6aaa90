# registers whose next state the patch changes and that take their cones from the patched netlist: the decision,
# for the veto rule. the read data and its error flag take the read path correction instead.
u_engine.decision_selected*
