# Clocks from pins; PLL outputs are derived by nextpnr from the PLL settings
FREQUENCY PORT "osc_25m" 25 MHZ;
FREQUENCY PORT "vid_pclk" 148.5 MHZ;
FREQUENCY PORT "eth_rxc" 125 MHZ;
