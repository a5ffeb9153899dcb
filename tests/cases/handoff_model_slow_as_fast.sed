# the slow corner's timing model under the fast corner's library name: the fast view with the slow delays
s/^library (mcdi_ss)/library (mcdi_ff)/
