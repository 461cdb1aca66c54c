# Clock power and clock tree pictures

# Clock network power of each level, from its sign-off run's power check
# The figures are read with the run's own views, parasitics and activity.
CLOCK_POWER_LEVELS = bsc_tile bsc_top

.PHONY: clock-power clock-picture
clock-power:
	@for level in $(CLOCK_POWER_LEVELS); do \
	  test -f build/signoff/$$level/power/power.tcl || { echo "clock-power: no sign-off run of $$level"; exit 1; }; \
	  SIGNOFF_POWER=$$PWD/build/signoff/$$level/power LEVEL_ODB=build/$$level/final.odb \
	    $(OPENROAD) -no_init -no_splash -exit scripts/clock_power.tcl > build/signoff/$${level}_clock_power.log 2>&1 \
	    || { tail -5 build/signoff/$${level}_clock_power.log; echo "clock-power: FAIL"; exit 1; }; \
	  grep '^clock power:' build/signoff/$${level}_clock_power.log | sed "s/^clock power:/$$level:/" \
	    | tee build/signoff/$${level}_clock_power.txt; \
	  test $$(wc -l < build/signoff/$${level}_clock_power.txt) -eq 3 || { echo "clock-power: $$level gave no figures"; exit 1; }; \
	done

# Picture of each level's clock nets over its floorplan
clock-picture:
	@for level in $(CLOCK_POWER_LEVELS); do \
	  QT_QPA_PLATFORM=offscreen DATABASE=build/$$level/final.odb IMAGE=build/$$level/clock.png \
	    $(OPENROAD) -no_init -no_splash -gui -exit flow/common/clock_picture.tcl > build/$$level/clock_picture.log 2>&1 \
	    || { tail -5 build/$$level/clock_picture.log; exit 1; }; \
	  echo "clock-picture: build/$$level/clock.png"; \
	done
