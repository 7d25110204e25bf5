# revision 3: the patches of eco/rev3 on the revision 2 copy, RTL and bench alike

REV3 := build/rev3
REV3_PATCHES := eco/rtl.patch eco/tb.patch eco/rev3/rtl.patch eco/rev3/tb.patch

.PHONY: rev3-src rev3-rev2-src

$(REV3)/src.sum: $(REV3_PATCHES) $(ECO_SOURCES) design.json eco/design_copy.py FORCE
	@mkdir -p $(@D)
	@new=$@.new.$$$$; sha256sum $(filter-out FORCE,$^) > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(REV3)/src/design.json: $(REV3)/src.sum
	$(call eco_copy,$(REV3)/src,$(REV3_PATCHES))
rev3-src: $(REV3)/src/design.json

# revision 2 RTL under the revision 3 bench, on which the new checks must fail
$(REV3)/rev2/design.json: $(REV3)/src.sum
	$(call eco_copy,$(REV3)/rev2,$(filter-out eco/rev3/rtl.patch,$(REV3_PATCHES)))
rev3-rev2-src: $(REV3)/rev2/design.json
