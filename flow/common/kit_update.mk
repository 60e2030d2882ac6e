# Late kit update: banned cells and +10% wire capacitance on Metal1 to Metal5, by ECO (flow variant eco)

KIT_UPDATE_DIR ?= $(PROJECT_DIR)/build/kit_update
KIT_BANNED = $(KIT_UPDATE_DIR)/banned.txt
KIT_RULES = $(KIT_UPDATE_DIR)/IHP_rcx_patterns.rules
KIT_LAYER_RC = $(KIT_UPDATE_DIR)/layer_rc.tcl

ECO_VARIANT ?= eco
CLOSED_VARIANT ?= base
LANE_CLOSED_ODB ?= $(WORK_HOME)/results/$(PLATFORM)/bcl_lane/$(CLOSED_VARIANT)/6_final.odb
LANE_ECO_ODB ?= $(WORK_HOME)/results/$(PLATFORM)/bcl_lane/$(ECO_VARIANT)/6_final.odb
TOP_CLOSED_ODB ?= $(WORK_HOME)/results/$(PLATFORM)/kinnow_bcl/$(CLOSED_VARIANT)/6_final.odb
TOP_ECO_ODB ?= $(WORK_HOME)/results/$(PLATFORM)/kinnow_bcl/$(ECO_VARIANT)/6_final.odb
# The broken copy is made from this closed database
ECO_BREAK_ODB ?= $(LANE_CLOSED_ODB)

.PHONY: kit-update-files lane-eco-check top-eco-check eco-check-fails

# Banned list, changed extraction rules and layer RC
kit-update-files: $(KIT_BANNED) $(KIT_RULES) $(KIT_LAYER_RC)

$(KIT_BANNED): $(PROJECT_DIR)/scripts/kit_update_ban.tcl
	mkdir -p $(KIT_UPDATE_DIR)
	env FLOW_HOME=$(FLOW_HOME) KIT_UPDATE_DIR=$(KIT_UPDATE_DIR) \
	  sta -no_splash -threads 1 -exit $(PROJECT_DIR)/scripts/kit_update_ban.tcl > $(KIT_UPDATE_DIR)/banned.log 2>&1; \
	  status=$$?; cat $(KIT_UPDATE_DIR)/banned.log; exit $$status

# The layer RC is the project's fitted one where it exists, else the platform's
$(KIT_RULES) $(KIT_LAYER_RC) &: $(PROJECT_DIR)/scripts/kit_update_rc.py $(wildcard $(PROJECT_DIR)/flow/common/layer_rc.tcl)
	env FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) PROJECT_DIR=$(PROJECT_DIR) \
	  python3 $(PROJECT_DIR)/scripts/kit_update_rc.py --out $(KIT_UPDATE_DIR)

# ECO database against the closed one: $(call eco_check,CLOSED,ECO,LABEL)
eco_check = env ECO_CLOSED_ODB=$(1) ECO_ODB=$(2) ECO_BANNED=$(KIT_BANNED) ECO_LABEL=$(3) \
  $(OPENROAD) -threads 1 -no_init -no_splash -exit $(PROJECT_DIR)/scripts/eco_check.tcl

lane-eco-check: $(KIT_BANNED)
	$(call eco_check,$(LANE_CLOSED_ODB),$(LANE_ECO_ODB),bcl_lane)

top-eco-check: $(KIT_BANNED)
	$(call eco_check,$(TOP_CLOSED_ODB),$(TOP_ECO_ODB),kinnow_bcl)

# Broken copy, one fault for each target: a standard cell swapped to a banned master with the
# same pins, every 16th standard cell and the first macro moved, the first pin moved along its edge
# and the die made wider. Written into KIT_UPDATE_DIR when the target runs.
define eco_break_tcl
read_db $::env(ECO_CLOSED_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set stream [open $::env(ECO_BANNED)]
set banned [split [string trim [read $stream]] "\n"]
close $stream

proc pin_names { master } {
  return [lsort [lmap term [$master getMTerms] { $term getName }]]
}

# Banned cell
set swapped ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] != "CORE" || [$master getName] in $banned } {
    continue
  }
  foreach name $banned {
    set other [[ord::get_db] findMaster $name]
    if { $other != "NULL" && [pin_names $other] == [pin_names $master] } {
      $inst swapMaster $other
      set swapped "[$inst getName] [$master getName] to $name"
      break
    }
  }
  if { $swapped != "" } {
    break
  }
}

# Standard cells and a macro
set index 0
set moved_cells 0
set moved_macro ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  if { [$master getType] == "CORE" && ![$master isFiller] && [incr index] % 16 == 0 } {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr { $x + $micron }] $y
    incr moved_cells
  } elseif { $moved_macro == "" && [string match BLOCK* [$master getType]] } {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr { $x + 10 * $micron }] $y
    $inst setPlacementStatus FIRM
    set moved_macro [$inst getName]
  }
}

# A pin and the outline
set bterm [lindex [$block getBTerms] 0]
set bpin [lindex [$bterm getBPins] 0]
set shape [lindex [$bpin getBoxes] 0]
set layer [$shape getTechLayer]
set pin_box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
odb::dbBox_destroy $shape
lassign $pin_box x1 y1 x2 y2
odb::dbBox_create $bpin $layer [expr { $x1 + $micron }] $y1 [expr { $x2 + $micron }] $y2
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr { [$die xMax] + $micron }] [$die yMax]]

if { $swapped == "" || $moved_cells == 0 || $moved_macro == "" } {
  puts "ERROR broken copy: swapped '$swapped', $moved_cells cells moved, macro '$moved_macro'"
  exit 2
}
puts "Broken copy: $swapped; $moved_cells standard cells 1 um to the right; macro $moved_macro 10 um to the right;\
  pin [$bterm getName] 1 um along; die 1 um wider"
write_db $::env(ECO_BROKEN_ODB)
endef

# The check passes on a closed database against itself and fails on the broken copy
ECO_BROKEN_ODB = $(KIT_UPDATE_DIR)/broken.odb
eco-check-fails: $(KIT_BANNED)
	$(file >$(KIT_UPDATE_DIR)/break_copy.tcl,$(value eco_break_tcl))
	$(call eco_check,$(ECO_BREAK_ODB),$(ECO_BREAK_ODB),closed) > $(KIT_UPDATE_DIR)/eco_check_closed.log 2>&1; \
	  status=$$?; cat $(KIT_UPDATE_DIR)/eco_check_closed.log; \
	  if [ $$status -eq 0 ]; then echo "PASS the closed database passes against itself"; \
	  else echo "FAIL the closed database does not pass against itself (exit $$status)"; exit 1; fi
	env ECO_CLOSED_ODB=$(ECO_BREAK_ODB) ECO_BANNED=$(KIT_BANNED) ECO_BROKEN_ODB=$(ECO_BROKEN_ODB) \
	  $(OPENROAD) -threads 1 -no_init -no_splash -exit $(KIT_UPDATE_DIR)/break_copy.tcl
	$(call expect_failure,$(call eco_check,$(ECO_BREAK_ODB),$(ECO_BROKEN_ODB),broken),$(KIT_UPDATE_DIR)/eco_check_broken.log,^FAIL banned instances: 1 )
	for target in "standard cells in place" "macros unchanged" "pins unchanged" "outline unchanged"; do \
	  grep -q "^FAIL $$target" $(KIT_UPDATE_DIR)/eco_check_broken.log || \
	  { echo "FAIL the broken copy passes '$$target'"; exit 1; }; done
