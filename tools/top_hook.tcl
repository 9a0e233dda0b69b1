# laypnr settings for the top's layout stages, sourced by its flow scripts through LAYOUT_HOOK

# laypnr's repair also buffers nets that switching neighbours could disturb, which no limit of
# the specification asks for. At the top that covers every net over the partitions: after global
# routing it added 53,800 buffers (RSZ-9972, "nets into or over blocks that need sharper edges")
# and the incremental route then overflowed. With the cures off the same repair added 3,600.
set_signoff_parts -noise_cures 0
