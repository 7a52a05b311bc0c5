# HAND-OFF VIEWS
# laypnr extracts, resolves the constraints and writes the views, and times
# the ports of the views and of the flat design, one session a corner on one
# thread.
HANDOFF_TOOL := laypnr -exit -no_init -threads 1
