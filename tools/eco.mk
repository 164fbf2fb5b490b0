# ----------------------------------------------------------------------------
# eco.mk    synthesis and equivalence of the revisions
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL, for comparison only
# ----------------------------------------------------------------------------

.PHONY: synth-02h
synth-02h: $(ECO_SYNTH)/synth.v

$(ECO_SYNTH)/synth.v: tools/synth.tcl constraints/pwu_top.func.sdc constraints/pwu_top.ports.sdc $(ECO_SRC)/rtl.stamp
	mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl pwu_top $(@D) $(ECO_RTL_FILES) > $(@D)/synth.log 2>&1 \
	  || { tail -40 $(@D)/synth.log; exit 1; }
	cat $(@D)/cells.txt

# ----------------------------------------------------------------------------
# Equivalence: patched RTL, its synthesis and the changed routed netlist
# ----------------------------------------------------------------------------

.PHONY: eqcheck-02h eqcheck-final-02h
eqcheck-02h: $(ECO_SYNTH)/eq/passed
eqcheck-final-02h: $(ECO_SYNTH)/eqfinal/passed

$(ECO_SYNTH)/eq/passed: EQ_JOB := tools/eqcheck_top.yaml.in

# The unused spares are cut out of the copy as for the base; the used ones
# stay, and the flop that holds stalled takes the register's name
$(ECO_SYNTH)/eqfinal/passed: build/top_02h/final.v $(ECO_SYNTH)/eq/passed scripts/strip_port.py \
                             scripts/strip_spares.py eco/revision_02h.list
	rm -rf $(@D) && mkdir -p $(@D)/eq
	python3 scripts/strip_port.py $(ECO_SYNTH)/synth.v pwu_top scan_out > $(@D)/eq/synth.v
	python3 scripts/strip_port.py $< pwu_top scan_out > $(@D)/eq/final.v
	python3 scripts/strip_spares.py $(@D)/eq/final.v spare eco/revision_02h.list > $(@D)/eq/final_cut.v
	mv $(@D)/eq/final_cut.v $(@D)/eq/final.v
	cd $(@D) && $(EQCHECK) eq/synth.v eq/final.v --top pwu_top $(EQ_FINAL_LIBS) \
	  --lib $(CURDIR)/build/lane/pwu_lane_slow.lib --const scan_en=0 --const scan_mode=0 --clock clk --clock pclk \
	  --threads 4 --wall 1200 --report eq/report.json > eq/eqcheck.log 2>&1; \
	  status=$$?; tail -3 eq/eqcheck.log; echo "eqcheck exit $$status"; test $$status -eq 0
	touch $@

# The base's routed netlist, without the change, against the patched
# synthesis: the check must find them different
.PHONY: eqcheck-final-02h-broken
eqcheck-final-02h-broken: build/top/final.v $(ECO_SYNTH)/eq/passed scripts/strip_port.py scripts/strip_spares.py
	rm -rf $(ECO_SYNTH)/eqbroken && mkdir -p $(ECO_SYNTH)/eqbroken/eq
	python3 scripts/strip_port.py $(ECO_SYNTH)/synth.v pwu_top scan_out > $(ECO_SYNTH)/eqbroken/eq/synth.v
	python3 scripts/strip_port.py build/top/final.v pwu_top scan_out > $(ECO_SYNTH)/eqbroken/eq/final.v
	python3 scripts/strip_spares.py $(ECO_SYNTH)/eqbroken/eq/final.v spare > $(ECO_SYNTH)/eqbroken/eq/final_cut.v
	mv $(ECO_SYNTH)/eqbroken/eq/final_cut.v $(ECO_SYNTH)/eqbroken/eq/final.v
	cd $(ECO_SYNTH)/eqbroken && $(EQCHECK) eq/synth.v eq/final.v --top pwu_top $(EQ_FINAL_LIBS) \
	  --lib $(CURDIR)/build/lane/pwu_lane_slow.lib --const scan_en=0 --const scan_mode=0 --clock clk --clock pclk \
	  --threads 4 --wall 1200 --report eq/report.json > eq/eqcheck.log 2>&1; \
	  status=$$?; tail -4 eq/eqcheck.log; echo "eqcheck exit $$status"; \
	  if [ $$status -eq 0 ] || ! grep -q 'first difference' eq/eqcheck.log; then \
	    echo "FAIL the base netlist passed for revision 02h"; exit 1; fi
	@echo "PASS the base netlist differs from revision 02h, as it must"

# Names for the rest of the repository, which names no tool
.PHONY: equiv-02h
equiv-02h: eqcheck-final-02h eqcheck-final-02h-broken

# ----------------------------------------------------------------------------
# Revision 03h: synthesis of its RTL and equivalence of its changed netlist
# ----------------------------------------------------------------------------

.PHONY: synth-03h eqcheck-03h eqcheck-final-03h eqcheck-final-03h-broken equiv-03h
synth-03h: $(ECO3_SYNTH)/synth.v
eqcheck-03h: $(ECO3_SYNTH)/eq/passed
eqcheck-final-03h: $(ECO3_SYNTH)/eqfinal/passed

$(ECO3_SYNTH)/synth.v: tools/synth.tcl constraints/pwu_top.func.sdc constraints/pwu_top.ports.sdc $(ECO3_SRC)/rtl.stamp
	mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl pwu_top $(@D) $(ECO3_RTL_FILES) > $(@D)/synth.log 2>&1 \
	  || { tail -40 $(@D)/synth.log; exit 1; }
	cat $(@D)/cells.txt

$(ECO3_SYNTH)/eq/passed: EQ_JOB := tools/eqcheck_top.yaml.in

# The spares and ties that revisions 02h and 03h use stay in the copy
$(ECO3_SYNTH)/eqfinal/passed: $(TOP_03H)/final.v $(ECO3_SYNTH)/eq/passed scripts/strip_port.py \
                              scripts/strip_spares.py eco/revision_02h.list eco/revision_03h.list
	rm -rf $(@D) && mkdir -p $(@D)/eq
	python3 scripts/strip_port.py $(ECO3_SYNTH)/synth.v pwu_top scan_out > $(@D)/eq/synth.v
	python3 scripts/strip_port.py $< pwu_top scan_out > $(@D)/eq/final.v
	python3 scripts/strip_spares.py $(@D)/eq/final.v spare eco/revision_02h.list eco/revision_03h.list > $(@D)/eq/final_cut.v
	mv $(@D)/eq/final_cut.v $(@D)/eq/final.v
	cd $(@D) && $(EQCHECK) eq/synth.v eq/final.v --top pwu_top $(EQ_FINAL_LIBS) \
	  --lib $(CURDIR)/build/lane/pwu_lane_slow.lib --const scan_en=0 --const scan_mode=0 --clock clk --clock pclk \
	  --threads 4 --wall 1200 --report eq/report.json > eq/eqcheck.log 2>&1; \
	  status=$$?; tail -3 eq/eqcheck.log; echo "eqcheck exit $$status"; test $$status -eq 0
	touch $@

# Revision 02h's routed netlist against revision 03h's synthesis: the check
# must find them different
eqcheck-final-03h-broken: $(TOP_02H)/final.v $(ECO3_SYNTH)/eq/passed scripts/strip_port.py scripts/strip_spares.py
	rm -rf $(ECO3_SYNTH)/eqbroken && mkdir -p $(ECO3_SYNTH)/eqbroken/eq
	python3 scripts/strip_port.py $(ECO3_SYNTH)/synth.v pwu_top scan_out > $(ECO3_SYNTH)/eqbroken/eq/synth.v
	python3 scripts/strip_port.py $(TOP_02H)/final.v pwu_top scan_out > $(ECO3_SYNTH)/eqbroken/eq/final.v
	python3 scripts/strip_spares.py $(ECO3_SYNTH)/eqbroken/eq/final.v spare eco/revision_02h.list > $(ECO3_SYNTH)/eqbroken/eq/final_cut.v
	mv $(ECO3_SYNTH)/eqbroken/eq/final_cut.v $(ECO3_SYNTH)/eqbroken/eq/final.v
	cd $(ECO3_SYNTH)/eqbroken && $(EQCHECK) eq/synth.v eq/final.v --top pwu_top $(EQ_FINAL_LIBS) \
	  --lib $(CURDIR)/build/lane/pwu_lane_slow.lib --const scan_en=0 --const scan_mode=0 --clock clk --clock pclk \
	  --threads 4 --wall 1200 --report eq/report.json > eq/eqcheck.log 2>&1; \
	  status=$$?; tail -4 eq/eqcheck.log; echo "eqcheck exit $$status"; \
	  if [ $$status -eq 0 ] || ! grep -q 'first difference' eq/eqcheck.log; then \
	    echo "FAIL revision 02h's netlist passed for revision 03h"; exit 1; fi
	@echo "PASS revision 02h's netlist differs from revision 03h, as it must"

equiv-03h: eqcheck-final-03h eqcheck-final-03h-broken

# ----------------------------------------------------------------------------
# Revision 04h: synthesis of its RTL and equivalence of its changed netlist
# ----------------------------------------------------------------------------

.PHONY: synth-04h eqcheck-04h eqcheck-final-04h eqcheck-final-04h-broken equiv-04h
synth-04h: $(ECO4_SYNTH)/synth.v
eqcheck-04h: $(ECO4_SYNTH)/eq/passed
eqcheck-final-04h: $(ECO4_SYNTH)/eqfinal/passed

$(ECO4_SYNTH)/synth.v: tools/synth.tcl constraints/pwu_top.func.sdc constraints/pwu_top.ports.sdc $(ECO4_SRC)/rtl.stamp
	mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl pwu_top $(@D) $(ECO4_RTL_FILES) > $(@D)/synth.log 2>&1 \
	  || { tail -40 $(@D)/synth.log; exit 1; }
	cat $(@D)/cells.txt

$(ECO4_SYNTH)/eq/passed: EQ_JOB := tools/eqcheck_top.yaml.in

# The spares and ties that revisions 02h to 04h use stay in the copy
$(ECO4_SYNTH)/eqfinal/passed: $(TOP_04H)/final.v $(ECO4_SYNTH)/eq/passed scripts/strip_port.py \
                              scripts/strip_spares.py eco/revision_02h.list eco/revision_03h.list eco/revision_04h.list
	rm -rf $(@D) && mkdir -p $(@D)/eq
	python3 scripts/strip_port.py $(ECO4_SYNTH)/synth.v pwu_top scan_out > $(@D)/eq/synth.v
	python3 scripts/strip_port.py $< pwu_top scan_out > $(@D)/eq/final.v
	python3 scripts/strip_spares.py $(@D)/eq/final.v spare eco/revision_02h.list eco/revision_03h.list \
	  eco/revision_04h.list > $(@D)/eq/final_cut.v
	mv $(@D)/eq/final_cut.v $(@D)/eq/final.v
	cd $(@D) && $(EQCHECK) eq/synth.v eq/final.v --top pwu_top $(EQ_FINAL_LIBS) \
	  --lib $(CURDIR)/build/lane/pwu_lane_slow.lib --const scan_en=0 --const scan_mode=0 --clock clk --clock pclk \
	  --threads 4 --wall 1200 --report eq/report.json > eq/eqcheck.log 2>&1; \
	  status=$$?; tail -3 eq/eqcheck.log; echo "eqcheck exit $$status"; test $$status -eq 0
	touch $@

# Revision 03h's routed netlist against revision 04h's synthesis: the check
# must find them different
eqcheck-final-04h-broken: $(TOP_03H)/final.v $(ECO4_SYNTH)/eq/passed scripts/strip_port.py scripts/strip_spares.py
	rm -rf $(ECO4_SYNTH)/eqbroken && mkdir -p $(ECO4_SYNTH)/eqbroken/eq
	python3 scripts/strip_port.py $(ECO4_SYNTH)/synth.v pwu_top scan_out > $(ECO4_SYNTH)/eqbroken/eq/synth.v
	python3 scripts/strip_port.py $(TOP_03H)/final.v pwu_top scan_out > $(ECO4_SYNTH)/eqbroken/eq/final.v
	python3 scripts/strip_spares.py $(ECO4_SYNTH)/eqbroken/eq/final.v spare eco/revision_02h.list \
	  eco/revision_03h.list > $(ECO4_SYNTH)/eqbroken/eq/final_cut.v
	mv $(ECO4_SYNTH)/eqbroken/eq/final_cut.v $(ECO4_SYNTH)/eqbroken/eq/final.v
	cd $(ECO4_SYNTH)/eqbroken && $(EQCHECK) eq/synth.v eq/final.v --top pwu_top $(EQ_FINAL_LIBS) \
	  --lib $(CURDIR)/build/lane/pwu_lane_slow.lib --const scan_en=0 --const scan_mode=0 --clock clk --clock pclk \
	  --threads 4 --wall 1200 --report eq/report.json > eq/eqcheck.log 2>&1; \
	  status=$$?; tail -4 eq/eqcheck.log; echo "eqcheck exit $$status"; \
	  if [ $$status -eq 0 ] || ! grep -q 'first difference' eq/eqcheck.log; then \
	    echo "FAIL revision 03h's netlist passed for revision 04h"; exit 1; fi
	@echo "PASS revision 03h's netlist differs from revision 04h, as it must"

equiv-04h: eqcheck-final-04h eqcheck-final-04h-broken
