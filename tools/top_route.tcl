# laypnr: no cures against crosstalk. The router's repair otherwise buffers
# every net into a bank or over one for sharper edges, which no limit asks
# for (2,456 buffers on the first global route of the top).
set_signoff_parts -noise_cures 0
