# laypnr's repair also cures nets against crosstalk from their neighbours,
# which no limit of the specification asks for. The setting is kept in the
# database, so every stage after the first timed placement inherits it.
set_signoff_parts -noise_cures 0
