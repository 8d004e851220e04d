from .leader import leader_slice, leader_receives, Policy
from .slice import SliceModel, TagEntry, Victim
from .cluster import ClusterModel, Outcome, MeshModel
from .registers import RegisterModel

__all__ = [
    "leader_slice", "leader_receives", "Policy",
    "SliceModel", "TagEntry", "Victim",
    "ClusterModel", "Outcome", "MeshModel",
    "RegisterModel",
]
