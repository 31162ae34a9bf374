# ----------------------------------------------------------------------------
# variant.mk  hand-off views of a variant, run from the variant's own folder
# ----------------------------------------------------------------------------
#
# The folder holds links to the flow, scripts, tools and kit, its own
# constraints, and a build link to itself, so that the view rules and scripts
# of the main flow write the variant's views beside its final database.

include tools/tools.mk
include flow/common.mk
include flow/views.mk
