violation type: Short
	srcs: net:_02395_ net:_02482_
	bbox = (6.7270, 9.3240) - (6.7370, 9.3420) on Layer M2
violation type: Metal Spacing
	srcs: net:net2354 net:VSS
	bbox = (39.2250, 18.3760) - (39.2400, 18.3770) on Layer M3
violation type: Lef58CutSpacingTable
	srcs: net:net2616
	bbox = (37.8960, 20.2080) - (37.9200, 20.2320) on Layer V4
