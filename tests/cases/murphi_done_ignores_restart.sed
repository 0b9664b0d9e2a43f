# Planted fault for the Murphi model: a die in DONE answers an SBINIT_REQ with
# LOADED at 0 instead of restarting. model/murphi/run.sh must fail on it.
/cover true "restart detected in DONE"/{n;s/sb_restart(x);/d.sbinit_rsp := true;/}
