# laypnr's repair buffers nets into and over hardened blocks against
# crosstalk from their neighbours, which no limit of the project asks for.
# At the top that took 5,051 buffers at global route and put the level over
# its cell ceiling. The setting is kept in the database for later stages.
set_signoff_parts -noise_cures 0
