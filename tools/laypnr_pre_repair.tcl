# laypnr's repair buffers nets for the noise that switching neighbours may
# couple in, and most of all the wires over hardened blocks. No sign-off
# check asks for that, and on the top it put about 10,000 buffers into the
# spine at global route, which then overflowed. Those cures are turned off;
# the setting is kept in the database.
set_signoff_parts -noise_cures 0
# A grade may weigh period against area more than the default does, where
# the repair stops with area to spare (area_per_period in its settings).
if {[info exists ::area_per_period]} {
  set_opt_config -area_per_period $::area_per_period
}
