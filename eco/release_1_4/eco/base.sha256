a04b7e116582544c506a80fc9e8f717b4eca9f3a489e0e1db2cf2305a06e96a6  lane/final.def
31f0394918128886b87c0c89babdac3e8c119c2846b17182a0f8dfc3e3976993  lane/final.gds
8d51451d407b6adb59e0bf34b352bbb501f4d40b807a13cb30ef8fa7aa4a0d97  top/final.def
26612e3b0e90543b183a40107fcdda509048e5f393bdfcb2d3165f50f3f96fd4  top/final.gds
