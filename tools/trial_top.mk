# synthesis of a top whose hardened blocks come in as Liberty cells: top, libraries (cells first), LEFs, netlist, sources
synth_top = gatesyn --top $(1) $(foreach lib,$(2),--lib $(lib)) $(foreach lef,$(3),--lef $(lef)) --threads $(THREADS) -o $(4) $(5)
