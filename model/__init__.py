"""tka reference model"""
