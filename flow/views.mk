# hand-off views

.PHONY: views views-eco

ECO_BUILD := build/eco
VIEWS := fpa.gds fpa.lef fpa.v fpa_physical.v fpa_ss.spef fpa_ff.spef fpa_ss.lib fpa_ff.lib fpa_func.sdc fpa_shift.sdc

views: $(BUILD)/6_final.odb $(addprefix $(BUILD)/views/,$(VIEWS))
views-eco: $(ECO_BUILD)/6_final.odb $(addprefix $(ECO_BUILD)/views/,$(VIEWS))

# The rules below serve the final database of any build folder, the stem,
# which each stage reads as BUILD. The setting is private, so that it stays
# off the rules that make the database itself.
$(addprefix %/views/,$(VIEWS)): private BUILD = $*

.PRECIOUS: %/stamps/views_gds %/stamps/views_abstract %/stamps/views_extract \
	%/stamps/views_ss %/stamps/views_ff %/stamps/views_func %/stamps/views_shift

VIEW_COMMON := flow/views_common.tcl $(COMMON)

# layout, streamed by the final stage
PYTHON_EXE ?= python3

%/stamps/views_gds: %/6_final.odb FORCE
	$(call stamp,$< $*/6_final.gds,)

%/views/fpa.gds: %/stamps/views_gds
	mkdir -p $(@D)
	cp $*/6_final.gds $@.tmp
	$(PYTHON_EXE) -c "import klayout.db as db, sys; layout = db.Layout(); layout.read(sys.argv[1]); top = layout.top_cell(); \
		print(f'PASS fpa.gds: top cell {top.name}, {top.dbbox().width():.3f} x {top.dbbox().height():.3f} um'); sys.exit(top.name != 'fpa')" $@.tmp
	mv $@.tmp $@

# abstract and netlists
%/stamps/views_abstract: %/6_final.odb FORCE
	$(call stamp,$< flow/views_abstract.tcl $(VIEW_COMMON),)

# The session writes the physical netlist last, and make judges the other
# two files by it, since a pattern rule with several targets ran again on
# every call.
%/views/fpa_physical.v: %/stamps/views_abstract
	$(call STAGE,views_abstract)

%/views/fpa.lef: %/views/fpa_physical.v ;
%/views/fpa.v: %/views/fpa_physical.v ;

# parasitics, one extraction for both corners
%/stamps/views_extract: %/6_final.odb FORCE
	$(call stamp,$< flow/views_extract.tcl $(VIEW_COMMON),)

%/views/fpa_ss.spef: %/stamps/views_extract
	$(call STAGE,views_extract)

%/views/fpa_ff.spef: %/views/fpa_ss.spef ;

# timing models, one corner to a session
%/stamps/views_ss: %/6_final.odb %/views/fpa_ss.spef FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/views_ss.tcl constraints/views.sdc $(VIEW_COMMON),)

%/views/fpa_ss.lib: %/stamps/views_ss
	$(call STAGE,views_ss)

%/stamps/views_ff: %/6_final.odb %/views/fpa_ff.spef FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/views_ff.tcl constraints/views.sdc $(VIEW_COMMON),)

%/views/fpa_ff.lib: %/stamps/views_ff
	$(call STAGE,views_ff)

# constraints of each mode
%/stamps/views_func: %/6_final.odb %/views/fpa_ss.spef FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/views_func.tcl constraints/func.sdc $(VIEW_COMMON),)

%/views/fpa_func.sdc: %/stamps/views_func
	$(call STAGE,views_func)

%/stamps/views_shift: %/6_final.odb %/views/fpa_ss.spef FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/views_shift.tcl constraints/shift.sdc $(VIEW_COMMON),)

%/views/fpa_shift.sdc: %/stamps/views_shift
	$(call STAGE,views_shift)
