# release 2.0 in its own build folder, by the generic stages with the base's settings
BASE2 := build/base2
BASE2_MAKE = $(MAKE) --no-print-directory FLOW_BASE=base2 BUILD=$(BASE2) DESIGN_JSON=$(ECO)/src/design.json
BASE2_TARGETS := synth floorplan place cts route eco final picture views views-update check-views check-views-bad \
  lec-place lec-place-bad checks checks-layout checks-bad check-floorplan check-floorplan-bad hold-buffers \
  check-drop-in check-drop-in-bad check-spares check-spares-bad spare-mapping check-cell-counts check-gates check-gates-second-bad \
  check-hold-inside check-clock-tree check-scan-shift check-scan-shift-interrupted

.PHONY: $(addprefix base2-,$(BASE2_TARGETS))
$(addprefix base2-,$(BASE2_TARGETS)): eco-src
	$(BASE2_MAKE) $(patsubst base2-%,%,$@)

# worst setup slack of each register word in release 1.0, for the gate rules; the
# table is committed, and this target writes it again from release 1.0's build
.PHONY: base2-release1-slack
base2-release1-slack: final views
	SLACK_DATABASE=build/mgw SLACK_RECORD=build/mgw/synth/registers.tsv SLACK_OUT=flow/base2/release1_slack.tsv \
	  $(call pnr,scripts/register_slack.tcl,build/mgw/logs/register_slack.log) || { tail -5 build/mgw/logs/register_slack.log; exit 1; }
	@grep '^PASS register_slack' build/mgw/logs/register_slack.log

# setup slack into the regional and inferred gate enables, and the wake path
.PHONY: enable-slack base2-enable-slack
enable-slack:
	ENABLE_DATABASE=$(BUILD) $(call pnr,scripts/enable_slack.tcl,$(BUILD)/logs/enable_slack.log) \
	  || { tail -5 $(BUILD)/logs/enable_slack.log; exit 1; }
	@sed -n '/^setup slack in ps/,$$p' $(BUILD)/logs/enable_slack.log
base2-enable-slack: eco-src
	$(BASE2_MAKE) enable-slack
