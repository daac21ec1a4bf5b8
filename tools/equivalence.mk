# Equivalence of a netlist with its RTL (see tools/README.rst)

# prove TOP,OUT,NETLIST,STAGES: the netlist against the RTL, with the stages of its synthesis
# as hints; the environment variables PROVE_* name the files, boxes, macro libraries and the
# outputs that are not compared
prove = PROVE_TOP=$(1) PROVE_OUT=$(2) PROVE_NETLIST=$(3) PROVE_STAGES=$(4) tools/prove_equivalence
