# The own checks on the final layouts as they stand, for the faults that the sign-off plants in its
# copies of the project (the [[fault]] entries in signoff/): make as-built-CHECK runs make CHECK.
#
# A copy holds the final layouts, views and netlists but none of the stages before them, and the
# signature rules would run the flow again from synthesis for a stage that is missing. Every file
# below is therefore named with -o, so that make neither remakes it nor looks at its prerequisites.
# A check then fails on any of them that the copy lacks.

AS_BUILT_THREADS := 2
AS_BUILT = $(PORT)/synth/synth.v $(PORT)/5_place.odb $(PORT)/final.odb $(PORT)/final.def \
	$(PORT)/reports/final.txt $(PORT)/views.ok $(PORT_VIEW_FILES) \
	$(TOP)/synth/synth.v $(TOP)/final.odb $(TOP)/final.def $(TOP)/final.spef

as-built-%:
	$(MAKE) --no-print-directory THREADS=$(AS_BUILT_THREADS) $(addprefix -o ,$(AS_BUILT)) $*
