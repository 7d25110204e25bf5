# revision 4: the patches of eco/rev4 on the revision 3 copy, RTL and bench alike

REV4 := build/rev4
REV4_PATCHES := $(REV3_PATCHES) eco/rev4/rtl.patch eco/rev4/tb.patch

.PHONY: rev4-src rev4-rev3-src

$(REV4)/src.sum: $(REV4_PATCHES) $(ECO_SOURCES) design.json eco/design_copy.py FORCE
	@mkdir -p $(@D)
	@new=$@.new.$$$$; sha256sum $(filter-out FORCE,$^) > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(REV4)/src/design.json: $(REV4)/src.sum
	$(call eco_copy,$(REV4)/src,$(REV4_PATCHES))
rev4-src: $(REV4)/src/design.json

# revision 3 RTL under the revision 4 bench, on which the new checks must fail
$(REV4)/rev3/design.json: $(REV4)/src.sum
	$(call eco_copy,$(REV4)/rev3,$(filter-out eco/rev4/rtl.patch,$(REV4_PATCHES)))
rev4-rev3-src: $(REV4)/rev3/design.json
