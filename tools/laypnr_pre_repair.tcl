# laypnr's repair buffers nets for the noise that switching neighbours may
# couple in, and most of all the wires over hardened blocks. No sign-off
# check asks for that, and on the top it put about 10,000 buffers into the
# spine at global route, which then overflowed. Those cures are turned off;
# the setting is kept in the database.
set_signoff_parts -noise_cures 0
