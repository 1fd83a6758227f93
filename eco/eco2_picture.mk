# Pictures of the release 1.4 ECO: the region of the spare clusters it used,
# with its new wires, and a close view of each end of its logic

ECO_PICTURE = $(ECO_BUILD)/reports/eco2.png
ECO_SPARE_LIST = $(ECO_BUILD)/reports/spare_list.csv

# Spares in use and rewired cells closer than this (um) to one another make
# one end, and an end with two spares in use or more gets a close view. The
# repeaters of the event lie 300 um or more apart, so each stays alone.
ECO_END_REACH = 250

# Name of the run in the title, by default the date of the ECO's DEF
ECO_PICTURE_RUN ?=

.PHONY: eco2-picture

eco2-picture: $(ECO_PICTURE)

$(ECO_SPARE_LIST): private SPARES_USED = $(ECO_BUILD)/reports/spares_used.csv
$(ECO_SPARE_LIST): $(ECO_BUILD)/final.def $(ECO_BUILD)/reports/spares_used.csv checks/spare_list.py \
		checks/flow_settings.py
	$(call spare_list,$<,$@)

$(ECO_PICTURE): $(ECO_BUILD)/final.def $(BUILD)/final.def $(ECO_SPARE_LIST) $(ECO_BUILD)/reports/eco2_changes.csv \
		eco/eco2_picture.py
	rm -f $(@D)/eco2_close_*.png
	QT_QPA_PLATFORM=offscreen klayout -z -r eco/eco2_picture.py -rd def_file=$(ECO_BUILD)/final.def \
		-rd base_def=$(BUILD)/final.def -rd lef_files="$(PICTURE_LEF)" -rd spare_list=$(ECO_SPARE_LIST) \
		-rd changes=$(ECO_BUILD)/reports/eco2_changes.csv -rd end_reach=$(ECO_END_REACH) \
		-rd run="$(ECO_PICTURE_RUN)" -rd picture=$@
