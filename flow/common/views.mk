# =============================================================================
# views.mk    Hand-off views of the tile and the top
# =============================================================================

# Included after flow/common/signoff.mk. Each level's folder links the GDS of
# its final stage, the abstract, Liberty and netlist of its views rules, and
# the parasitics and constraints that its sign-off run of make signoff read.

VIEWS_HOME     ?= build/views
VIEW_CORNERS   := SS:slow TT:typical FF:fast
VIEW_MODES     := func shift

.PHONY: views

# The netlist is written by the slow corner's views session, as the abstract is
$(TILE_VIEWS)/srs_tile.v: $(TILE_VIEWS)/srs_tile_slow.lib
$(TOP_OUTPUT)/srs_chest.v: $(TOP_OUTPUT)/srs_chest_slow.lib

# A link to a file that must exist. A file of the sign-off run must also be
# newer than the level's final database, so that no view of an older run is
# handed off.
define VIEW_LINK
$(1): $(2) $(3)
	@test -f $(2) || { echo "views: $(2) is missing" >&2; exit 1; }
	$(if $(3),@test $(2) -nt $(3) || { echo "views: $(2) is older than $(3); run make signoff" >&2; exit 1; })
	mkdir -p $$(dir $$@)
	ln -sfr $(2) $$@
VIEW_FILES += $(1)
endef

# Level name, its build folder, its views folder
define LEVEL_VIEWS
$(eval $(call VIEW_LINK,$(VIEWS_HOME)/$(1)/$(1).gds,$(2)/final.gds))
$(eval $(call VIEW_LINK,$(VIEWS_HOME)/$(1)/$(1).lef,$(3)/$(1).lef))
$(eval $(call VIEW_LINK,$(VIEWS_HOME)/$(1)/$(1).v,$(3)/$(1).v))
$(foreach pair,$(VIEW_CORNERS),$(eval corner := $(firstword $(subst :, ,$(pair)))) \
  $(eval role := $(lastword $(subst :, ,$(pair)))) \
  $(eval $(call VIEW_LINK,$(VIEWS_HOME)/$(1)/$(1)_$(role).lib,$(3)/$(1)_$(role).lib)) \
  $(eval $(call VIEW_LINK,$(VIEWS_HOME)/$(1)/$(1)_$(role).spef,$(SIGNOFF_RUNS)/$(1)/parasitics/$(corner).spef,$(2)/final.odb)) \
  $(foreach mode,$(VIEW_MODES), \
    $(eval $(call VIEW_LINK,$(VIEWS_HOME)/$(1)/$(1)_$(mode)_$(role).sdc,$(SIGNOFF_RUNS)/$(1)/timing/$(mode)/$(corner)/effective.sdc,$(2)/final.odb))))
endef

$(eval $(call LEVEL_VIEWS,srs_tile,$(TILE_BUILD),$(TILE_VIEWS)))
$(eval $(call LEVEL_VIEWS,srs_chest,$(TOP_BUILD),$(TOP_OUTPUT)))

views: $(VIEW_FILES)
	@echo "views: $(words $(VIEW_FILES)) files linked under $(VIEWS_HOME)"
