# RELEASE PICTURES
# Close views draw the partition's own layout in its instances. Windows are
# given by the edges of the die and of named instances, in um.
PICTURES := $(BUILD)/pictures
# The LEFs are read, not made: the partition's views have a rule of their
# own, which would start the flow in a build that holds only the DEFs.
PICTURE_INPUTS := $(TOP)/8_final.def $(PART)/8_final.def flow/picture.py flow/pictures.mk
picture = $(KLAYOUT) -zz -r flow/picture.py -rd design=$(TOP)/8_final.def -rd lefs="$(abspath $(PICTURE_LEFS))" \
  -rd clocks=line_,clock_delay_,clock_trim_,scan_trim_ -rd taps=clock_tap_,clock_root_ -rd png=$@ $(1) \
  > $(@:.png=.log) 2>&1 || { rm -f $@; echo "$@ failed, see $(@:.png=.log)"; exit 1; }
close_view = -rd width=1600 -rd blocks=$(PART)/8_final.def -rd trees=1 -rd window="$(1)"

.PHONY: pictures
pictures: $(addprefix $(PICTURES)/bpd_top,.png _column.png _strip_entrance.png _partition1.png)

$(PICTURES)/bpd_top.png: $(PICTURE_INPUTS)
	@mkdir -p $(@D)
	$(call picture,-rd width=800 -rd outline=bpd_part)

$(PICTURES)/bpd_top_column.png: $(PICTURE_INPUTS)
	@mkdir -p $(@D)
	$(call picture,$(call close_view,die.left die.bottom u_part0.left+100 die.top))

$(PICTURES)/bpd_top_strip_entrance.png: $(PICTURE_INPUTS)
	@mkdir -p $(@D)
	$(call picture,$(call close_view,u_part0.left-500 u_part0.top-250 u_part0.left+500 die.top))

$(PICTURES)/bpd_top_partition1.png: $(PICTURE_INPUTS)
	@mkdir -p $(@D)
	$(call picture,$(call close_view,u_part1.left-300 die.bottom u_part1.right+300 die.top))

$(TOP)/8_final.def $(PART)/8_final.def:
	@echo "$@ is missing: the pictures are drawn from a finished level (make top-final)"; exit 1
